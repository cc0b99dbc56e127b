#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_groups.py  Workload power by group and register bank
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

QUIET_LIMIT = 0.01
CONE_DEPTH = 6
CONE_LEAVES = 18
TOTAL_TOLERANCE_MW = 1e-4


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(path, cells):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|\}')
    stack = []
    cell = pin = None
    for match in token.finditer(text):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == 'cell' and len(stack) == 2:
                cell = cells.setdefault(argument, {'pins': {}, 'kind': None})
            elif kind == 'pin' and cell is not None and len(stack) == 3:
                pin = cell['pins'].setdefault(argument, {})
            elif kind in ('ff', 'latch', 'statetable') and cell is not None and len(stack) == 3:
                cell['kind'] = kind
        elif match.group(3):
            value = match.group(4).strip().strip('"')
            if pin is not None and len(stack) == 3:
                pin[match.group(3)] = value
            elif cell is not None and len(stack) == 2:
                cell[match.group(3)] = value
        elif stack:
            kind = stack.pop()
            if kind == 'pin' and len(stack) == 2:
                pin = None
            elif kind == 'cell' and len(stack) == 1:
                cell = None


def default_liberty(netlist_cells):
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    files = [os.path.join(kit, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')]
    for cell in sorted(netlist_cells):
        if cell.startswith('RM_IHPSG13_'):
            files += glob.glob(os.path.join(kit, 'sg13g2_sram', 'lib', cell + '_typ_1p20V_25C.lib'))
    return files


# Boolean functions as truth tables held in Python integers, one bit per input
# pattern, so that a whole cone evaluates in one pass.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise InputError(f'unbalanced Liberty function: {text}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise InputError(f'unparsed Liberty function: {text}')
    return tree


def evaluate(tree, inputs, full):
    kind = tree[0]
    if kind == 'pin':
        return inputs[tree[1]]
    if kind == 'const':
        return full if tree[1] else 0
    if kind == 'not':
        return full & ~evaluate(tree[1], inputs, full)
    left = evaluate(tree[1], inputs, full)
    right = evaluate(tree[2], inputs, full)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def variable_pattern(index, count):
    block = '0' * (1 << index) + '1' * (1 << index)
    return int((block * (1 << (count - index - 1)))[::-1], 2)


class Library:
    def __init__(self, files):
        self.cells = {}
        for path in files:
            if not os.path.isfile(path):
                raise InputError(f'Liberty file missing: {path}')
            read_liberty(path, self.cells)
        self.functions = {}

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f'cell {name} is in no Liberty file given')
        return self.cells[name]

    def outputs(self, name):
        return [pin for pin, data in self.cell(name)['pins'].items() if data.get('direction') == 'output']

    def inputs(self, name):
        return [pin for pin, data in self.cell(name)['pins'].items() if data.get('direction') == 'input']

    def is_sequential(self, name):
        return self.cell(name)['kind'] in ('ff', 'latch')

    def is_gate(self, name):
        return 'clock_gating_integrated_cell' in self.cell(name)

    def is_macro(self, name):
        return name.startswith('RM_IHPSG13_')

    def clock_pins(self, name):
        return [pin for pin, data in self.cell(name)['pins'].items() if data.get('clock') == 'true']

    def gate_pin(self, name, role):
        for pin, data in self.cell(name)['pins'].items():
            if data.get(role) == 'true':
                return pin
        raise InputError(f'clock gate {name} has no {role}')

    def function(self, name):
        if name not in self.functions:
            outputs = self.outputs(name)
            text = self.cell(name)['pins'][outputs[0]].get('function') if len(outputs) == 1 else None
            self.functions[name] = compile_function(text) if text else None
        return self.functions[name]

    # A buffer or inverter: one input, one output, output = input or its complement.
    def buffer_polarity(self, name):
        if self.is_sequential(name) or self.is_gate(name) or self.is_macro(name):
            return None
        inputs = self.inputs(name)
        tree = self.function(name)
        if len(inputs) != 1 or tree is None:
            return None
        value = evaluate(tree, {inputs[0]: 0b10}, 0b11)
        return {0b10: 0, 0b01: 1}.get(value)

    def is_mux(self, name):
        inputs = self.inputs(name)
        tree = self.function(name)
        if sorted(inputs) != ['A0', 'A1', 'S'] or tree is None:
            return False
        patterns = {pin: variable_pattern(index, 3) for index, pin in enumerate(['A0', 'A1', 'S'])}
        full = 0xff
        expected = (patterns['A0'] & ~patterns['S'] | patterns['A1'] & patterns['S']) & full
        return evaluate(tree, patterns, full) == expected


# ------------------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    header = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        raise InputError(f'{path}: no module header')
    if len(re.findall(r'^\s*module\b', text, re.M)) != 1:
        raise InputError(f'{path}: a flat netlist with one module is expected')
    if re.search(r'^\s*assign\b', text, re.M):
        raise InputError(f'{path}: assign statements are not followed')
    body = text[header.end():text.rindex('endmodule')]

    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.replace(' ', '').split(','):
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('wire', 'input', 'output', 'inout', 'reg'):
            continue
        connections = {}
        for pin in connection.finditer(pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances[name.lstrip('\\')] = (cell, connections)
    if not instances:
        raise InputError(f'{path}: no instances')
    return ports, instances


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set '):
                continue
            match = line_pattern.match(line.rstrip('\n'))
            if not match:
                raise InputError(f'{path}:{number}: unparsed activity line')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f'{path}:{number}: activity is not numeric')
    if not activity:
        raise InputError(f'{path}: no activity')
    return activity


def read_power_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != expected:
            raise InputError(f'{path}: header is not {" ".join(expected)}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise InputError(f'{path}:{number}: {len(fields)} fields, 6 expected')
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f'{path}:{number}: power is not numeric')
            # The timer rounds each part, so a total may differ from their sum in
            # the seventh digit.
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise InputError(f'{path}:{number}: total is not the sum of its parts')
            if fields[0] in rows:
                raise InputError(f'{path}:{number}: instance {fields[0]} listed twice')
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f'{path}: no instances')
    return rows


def read_clocks(path):
    clocks = {}
    text = open(path).read()
    for name, target in re.findall(r'create_clock\s+-name\s+(\S+).*?\[get_ports\s+\{?([^}\]\s]+)\}?\]', text):
        clocks[('port', target)] = name
    for name, target in re.findall(r'create_generated_clock\s+-name\s+(\S+).*\[get_pins\s+\{?([^}\]\s]+)\}?\]\s*$',
                                   text, re.M):
        instance, pin = target.rsplit('/', 1)
        clocks[('pin', instance.replace('\\', ''), pin)] = name
    if not clocks:
        raise InputError(f'{path}: no clocks')
    return clocks


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, library, ports, instances, activity):
        self.library = library
        self.ports = ports
        self.instances = instances
        self.activity = activity
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = set(library.outputs(cell))
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def pin_activity(self, name, pin):
        key = name.replace('/', '.') + '.' + pin
        if key not in self.activity:
            raise InputError(f'no activity for pin {name}/{pin}')
        return self.activity[key]

    def net_activity(self, net):
        if net in self.driver:
            return self.pin_activity(*self.driver[net])
        if net in self.activity and self.ports.get(net) == 'input':
            return self.activity[net]
        raise InputError(f'no activity for net {net}')

    def is_constant(self, net):
        source = self.source(net)
        return source is not None and not self.library.inputs(self.cell(source[0])) \
            and self.library.function(self.cell(source[0])) is not None

    # Driving output pin of a net, or None at a port or an undriven net
    def source(self, net):
        return self.driver.get(net)


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def clock_network(design):
    library = design.library
    clock_cells = {}
    problems = []
    sinks = []
    for name, (cell, pins) in design.instances.items():
        if library.is_sequential(cell) or library.is_macro(cell):
            for pin in library.clock_pins(cell):
                if pin in pins:
                    sinks.append((name, pin))
        elif library.is_gate(cell):
            sinks.append((name, library.gate_pin(cell, 'clock_gate_clock_pin')))

    # Tied clock pins (the SRAMs' BIST clocks) carry no clock.
    sinks = [(name, pin) for name, pin in sinks if not design.is_constant(design.net(name, pin))]
    pending = [design.net(name, pin) for name, pin in sinks]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        source = design.source(net)
        if source is None:
            if design.ports.get(net) != 'input' and net not in design.activity:
                problems.append(f'clock net {net} has no driver')
            continue
        name, pin = source
        cell = design.cell(name)
        if library.is_gate(cell):
            clock_cells[name] = 'gate'
            pending.append(design.net(name, library.gate_pin(cell, 'clock_gate_clock_pin')))
        elif library.is_mux(cell):
            clock_cells[name] = 'mux'
            pending += [design.net(name, 'A0'), design.net(name, 'A1')]
        elif library.buffer_polarity(cell) is not None:
            clock_cells[name] = 'buffer'
            pending.append(design.net(name, library.inputs(cell)[0]))
        else:
            problems.append(f'{name} ({cell}) drives clock net {net} and is no buffer, inverter, mux or gate')
    return clock_cells, sinks, problems


def upstream(design, clock_cells, ends):
    library = design.library
    found = set()
    pending = list(ends)
    while pending:
        name = pending.pop()
        if name in found or name not in clock_cells:
            continue
        found.add(name)
        cell = design.cell(name)
        if clock_cells[name] == 'gate':
            pins = [library.gate_pin(cell, 'clock_gate_clock_pin')]
        elif clock_cells[name] == 'mux':
            pins = ['A0', 'A1']
        else:
            pins = library.inputs(cell)
        for pin in pins:
            source = design.source(design.net(name, pin))
            if source:
                pending.append(source[0])
    return found


def split_clock_cells(design, clocks, clock_cells):
    library = design.library
    generated = [key for key in clocks if key[0] == 'pin']
    if not generated:
        raise InputError('no generated clock in the sign-off SDC, so the split gates cannot be found')

    # The split gates share the clock input of the gates that source the
    # divided clocks.
    split_nets = set()
    for _, name, pin in generated:
        if name not in design.instances or not library.is_gate(design.cell(name)):
            raise InputError(f'generated clock source {name}/{pin} is no clock gate of the netlist')
        split_nets.add(design.net(name, library.gate_pin(design.cell(name), 'clock_gate_clock_pin')))
    split_gates = set()
    for net in split_nets:
        for name, pin in design.loads[net]:
            if library.is_gate(design.cell(name)) and pin == library.gate_pin(design.cell(name), 'clock_gate_clock_pin'):
                split_gates.add(name)

    # One branch buffer below each split gate, and the clock muxes, end the
    # hand-built root. Everything that feeds them belongs to it.
    branch_nets = {}
    branch_buffers = set()
    for gate in split_gates:
        output = design.net(gate, library.gate_pin(design.cell(gate), 'clock_gate_out_pin'))
        loads = design.loads[output]
        if len(loads) != 1 or library.buffer_polarity(design.cell(loads[0][0])) is None:
            raise InputError(f'split gate {gate} does not drive exactly one branch buffer')
        branch = loads[0][0]
        branch_buffers.add(branch)
        branch_nets[design.net(branch, library.outputs(design.cell(branch))[0])] = branch
    muxes = {name for name, kind in clock_cells.items() if kind == 'mux'}
    root = upstream(design, clock_cells, split_gates | branch_buffers | muxes)

    # A clock mux that feeds no split gate drives a branch of its own (pclk).
    feeding = upstream(design, clock_cells, split_gates)
    for name in muxes - feeding:
        branch_nets[design.net(name, library.outputs(design.cell(name))[0])] = name

    classes = {}
    for name, kind in clock_cells.items():
        if name in root:
            classes[name] = 'clock_root'
        elif kind == 'gate':
            classes[name] = 'clock_bank_gates'
        else:
            classes[name] = 'clock_tree'
    return classes, split_gates, branch_nets


# Walk from a sink's clock pin back to its branch net and on to the clock
# definition, following the mux input that the static select picks.
def trace_clock(design, clocks, branch_nets, clock_cells, name, pin):
    library = design.library
    net = design.net(name, pin)
    branch = None
    bank_gate = None
    inverted = 0
    while True:
        if branch is None and net in branch_nets:
            branch = net
        source = design.source(net)
        if source is None:
            clock = clocks.get(('port', net))
            if clock is None:
                raise InputError(f'clock of {name}/{pin} starts at {net}, which is no clock in the SDC')
            return clock, branch, bank_gate, inverted
        driver, output = source
        clock = clocks.get(('pin', driver, output))
        if clock is not None:
            return clock, branch, bank_gate, inverted
        kind = clock_cells.get(driver)
        cell = design.cell(driver)
        if kind == 'gate':
            if branch is None and bank_gate is None:
                bank_gate = driver
            net = design.net(driver, library.gate_pin(cell, 'clock_gate_clock_pin'))
        elif kind == 'mux':
            toggles, duty = design.pin_activity(driver, 'S')
            if toggles != 0 or duty not in (0.0, 1.0):
                raise InputError(f'clock mux {driver} select toggles on the workload')
            net = design.net(driver, 'A1' if duty == 1.0 else 'A0')
        elif kind == 'buffer':
            inverted ^= library.buffer_polarity(cell)
            net = design.net(driver, library.inputs(cell)[0])
        else:
            raise InputError(f'clock of {name}/{pin} passes {driver}, which is not in the clock network')


# ------------------------------------------------------------------------------
# Load enables
# ------------------------------------------------------------------------------

# Combinational fan-in of one flop's D pin, cut at a logic depth. Buffers and
# inverters do not count as a level.
class Cone:
    def __init__(self, design, flop, depth):
        self.design = design
        self.library = design.library
        self.flop = flop
        pins = design.instances[flop][1]
        self.own = {pins.get('Q'): 0, pins.get('Q_N'): 1}
        self.own.pop(None, None)
        self.depth = depth
        self.nodes = {}
        self.collect(pins['D'], 0)

    def collect(self, net, level):
        if net in self.nodes and self.nodes[net][0] <= level:
            return
        if net in self.own:
            self.nodes[net] = (level, 'own', None)
            return
        source = self.design.source(net)
        cell = self.design.cell(source[0]) if source else None
        if source is None or self.library.is_sequential(cell) or self.library.is_gate(cell) \
                or self.library.is_macro(cell) or self.library.function(cell) is None:
            self.nodes[net] = (level, 'leaf', None)
            return
        polarity = self.library.buffer_polarity(cell)
        step = 0 if polarity is not None else 1
        if level + step > self.depth:
            self.nodes[net] = (level, 'leaf', None)
            return
        self.nodes[net] = (level, 'cell', source[0])
        for pin in self.library.inputs(cell):
            self.collect(self.design.net(source[0], pin), level + step)

    def evaluate(self):
        leaves = sorted(net for net, node in self.nodes.items() if node[1] == 'leaf')
        self.count = len(leaves) + 1
        if self.count > CONE_LEAVES:
            return False
        self.full = (1 << (1 << self.count)) - 1
        self.own_pattern = variable_pattern(0, self.count)
        self.tables = {}
        for index, net in enumerate(leaves, 1):
            self.tables[net] = variable_pattern(index, self.count)
        for net, node in self.nodes.items():
            if node[1] == 'own':
                self.tables[net] = self.own_pattern if self.own[net] == 0 else self.full & ~self.own_pattern
        self.table(self.design.instances[self.flop][1]['D'])
        return True

    def table(self, net):
        if net in self.tables:
            return self.tables[net]
        instance = self.nodes[net][2]
        cell = self.design.cell(instance)
        inputs = {pin: self.table(self.design.net(instance, pin)) for pin in self.library.inputs(cell)}
        value = evaluate(self.library.function(cell), inputs, self.full)
        self.tables[net] = value
        return value


# A hold condition H makes D equal to Q whatever Q is, and where H is false D
# does not depend on Q. The net that carries H is the select of the hold mux.
def feeds_back(design, flop):
    pins = design.instances[flop][1]
    own = {pins.get('Q'), pins.get('Q_N')} - {None}
    seen = set()
    pending = [pins['D']]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in own:
            return True
        source = design.source(net)
        if source is None:
            continue
        cell = design.cell(source[0])
        if design.library.is_sequential(cell) or design.library.is_macro(cell):
            continue
        pending += [design.net(source[0], pin) for pin in design.library.inputs(cell)]
    return False


def root_of(design, net):
    level = 0
    while True:
        source = design.source(net)
        if source is None:
            return net, level
        polarity = design.library.buffer_polarity(design.cell(source[0]))
        if polarity is None:
            return net, level
        level ^= polarity
        net = design.net(source[0], design.library.inputs(design.cell(source[0]))[0])


# A hold condition H makes D equal to Q whatever Q is. Where H is false and D
# does not depend on Q, the net that carries H is the select of a hold mux.
# A counter's D depends on Q also while it loads, so its nets that only imply
# a hold are kept as weak candidates, to be matched across the bank.
def find_enable(design, flop):
    if not feeds_back(design, flop):
        return None, 'no feedback, loads every edge'
    for depth in range(CONE_DEPTH, 0, -1):
        cone = Cone(design, flop, depth)
        if not cone.own:
            return None, 'no output pin'
        if any(node[1] == 'own' for node in cone.nodes.values()) and cone.evaluate():
            break
    else:
        return None, 'fan-in too wide'

    low = cone.full & ~cone.own_pattern
    d_net = design.instances[flop][1]['D']
    data = cone.tables[d_net]
    data_low = data & low
    data_high = (data >> 1) & low
    holds = low & ~data_low & data_high
    independent = low & ~(data_low ^ data_high)

    found = {}
    weak = set()
    for net, value in cone.tables.items():
        if net == d_net or net in cone.own or (value & low) != ((value >> 1) & low):
            continue
        for hold_level in (1, 0):
            hold = (value if hold_level else ~value) & low
            load = low & ~hold
            if not hold or not load or hold & ~holds:
                continue
            root, parity = root_of(design, net)
            weak.add((root, hold_level ^ parity))
            if not load & ~independent:
                found.setdefault(hold, (net, hold_level))
    if len(found) == 1:
        net, hold_level = next(iter(found.values()))
        duty = design.net_activity(net)[1]
        return {'net': net, 'hold_level': hold_level, 'duty': duty if hold_level == 0 else 1.0 - duty,
                'weak': weak}, None
    reason = 'several hold conditions' if found else ('no hold mux' if holds else 'no hold path')
    return {'net': '', 'hold_level': '', 'duty': None, 'weak': weak}, reason


# The bits of one word share their enable. The last index of a name is its
# bit, and an index before it selects a word of an array.
def resolve_weak(design, flops):
    banks = defaultdict(list)
    for name, flop in flops.items():
        if flop['tag'] == 'DFFE' and not flop['bank_gate']:
            word = re.sub(r'\[\d+\]$', '', name.split('$')[0])
            banks[word].append(flop)
    for members in banks.values():
        open_members = [flop for flop in members if flop['duty'] is None and flop['weak']]
        if not open_members:
            continue
        common = set.intersection(*(flop['weak'] for flop in members if flop['weak']))
        if len(common) != 1:
            continue
        root, hold_level = next(iter(common))
        duty = design.net_activity(root)[1]
        for flop in open_members:
            flop['enable_net'] = root
            flop['hold_level'] = hold_level
            flop['duty'] = duty if hold_level == 0 else 1.0 - duty
            flop['untraced'] = ''
            flop['match'] = 'bank'


# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

def bank_of(name):
    tag = re.search(r'\$_([A-Z]+)_\w*$', name)
    base = name[:tag.start()] if tag else name
    base = re.sub(r'(\[\d+\])+$', '', base)
    if '/' not in base:
        base = re.sub(r'(_\d+)+$', '', base)
    path, _, register = base.rpartition('/')
    return path, register, tag.group(1) if tag else ''


def unit_of(path):
    return path.split('/')[0] if path else '(top)'


def lanes(text):
    return re.sub(r'g_lane\[\d+\]', 'g_lane[*]', text)


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

def analyse(signoff, liberty_files, arrival_file):
    paths = {
        'netlist': os.path.join(signoff, 'layout', 'final.v'),
        'power': os.path.join(signoff, 'power', 'instances.tsv'),
        'activity': os.path.join(signoff, 'activity', 'activity.tcl'),
        'sdc': os.path.join(signoff, 'power', 'mode.sdc'),
    }
    for key, path in paths.items():
        if not os.path.isfile(path):
            raise InputError(f'{key} file missing: {path}')

    ports, instances = read_netlist(paths['netlist'])
    power = read_power_table(paths['power'])
    activity = read_activity(paths['activity'])
    clocks = read_clocks(paths['sdc'])
    files = liberty_files or default_liberty({cell for cell, _ in instances.values()})
    library = Library(files)
    design = Design(library, ports, instances, activity)
    errors = []

    # Every netlist cell has its power, and only cells without pins are
    # missing from the netlist.
    for name in instances:
        if name not in power:
            errors.append(f'{name} is in the netlist but not in instances.tsv')
        elif power[name][0] != instances[name][0]:
            errors.append(f'{name} is {instances[name][0]} in the netlist and {power[name][0]} in instances.tsv')
    for name, (cell, _) in power.items():
        if name not in instances and library.cell(cell)['pins']:
            errors.append(f'{name} ({cell}) is in instances.tsv but not in the netlist')

    clock_cells, sinks, problems = clock_network(design)
    errors += problems
    if errors:
        raise InputError('\n'.join(errors[:20]) + (f'\n... {len(errors)} in all' if len(errors) > 20 else ''))
    classes, split_gates, branch_nets = split_clock_cells(design, clocks, clock_cells)

    groups = {}
    for name, (cell, values) in power.items():
        if name not in instances:
            group = 'fill'
        elif library.is_sequential(cell):
            group = 'flops'
        elif library.is_macro(cell):
            group = 'srams'
        elif name in classes:
            group = classes[name]
        elif library.is_gate(cell):
            errors.append(f'clock gate {name} drives no clock pin')
            continue
        else:
            group = 'other'
        groups[name] = group
    if errors:
        raise InputError('\n'.join(errors))

    # Clock domain and edge rate of every sink
    domains = {}
    domain_rate = {}
    for name, pin in sinks:
        clock, branch, bank_gate, inverted = trace_clock(design, clocks, branch_nets, clock_cells, name, pin)
        if branch is None and not library.is_gate(design.cell(name)):
            raise InputError(f'clock pin {name}/{pin} is reached from no branch')
        domains[(name, pin)] = (clock, branch, bank_gate, inverted)
    for key, clock in clocks.items():
        if key[0] == 'port':
            rate = activity.get(key[1], (None,))[0]
        else:
            rate = design.pin_activity(key[1], key[2])[0]
        if rate is None:
            raise InputError(f'no activity for clock {clock}')
        domain_rate[clock] = rate / 2.0

    # Flops: domain, toggles, enable
    flops = {}
    for name, (cell, pins) in instances.items():
        if not library.is_sequential(cell):
            continue
        clock_pin = library.clock_pins(cell)[0]
        clock, branch, bank_gate, inverted = domains[(name, clock_pin)]
        edges = domain_rate[clock]
        output = 'Q' if 'Q' in pins or 'Q_N' not in pins else 'Q_N'
        toggles = design.pin_activity(name, output)[0]
        design.pin_activity(name, clock_pin)
        design.pin_activity(name, 'D')
        path, register, tag = bank_of(name)
        record = {
            'cell': cell, 'kind': library.cell(cell)['kind'], 'path': path, 'register': register,
            'tag': tag, 'domain': clock, 'branch': branch, 'bank_gate': bank_gate,
            'toggle': toggles / edges if edges else 0.0, 'power': power[name][1][3],
            'enable_net': '', 'hold_level': '', 'duty': None, 'untraced': '', 'weak': set(), 'match': '',
        }
        if bank_gate:
            gate_cell = design.cell(bank_gate)
            enable_pin = library.gate_pin(gate_cell, 'clock_gate_enable_pin')
            record['enable_net'] = design.net(bank_gate, enable_pin)
            record['duty'] = design.pin_activity(bank_gate, enable_pin)[1]
            record['match'] = 'gate'
        elif tag == 'DFFE':
            enable, reason = find_enable(design, name)
            if enable:
                record['weak'] = enable['weak']
                if reason is None:
                    record['enable_net'], record['hold_level'], record['duty'] = \
                        enable['net'], enable['hold_level'], enable['duty']
                    record['match'] = 'mux'
            record['untraced'] = reason or ''
        flops[name] = record
    resolve_weak(design, flops)

    arrivals = read_arrivals(arrival_file) if arrival_file else None
    return {
        'power': power, 'groups': groups, 'flops': flops, 'domains': domains, 'domain_rate': domain_rate,
        'split_gates': split_gates, 'branch_nets': branch_nets, 'design': design, 'arrivals': arrivals,
        'report': read_report(signoff),
    }


def read_report(signoff):
    path = os.path.join(signoff, 'report.json')
    if not os.path.isfile(path):
        return {}
    return json.load(open(path)).get('figures', {})


def read_arrivals(path):
    arrivals = {}
    latest = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'pin':
                continue
            if len(fields) != 3:
                raise InputError(f'{path}:{number}: unparsed arrival line')
            pin, clock, value = fields
            arrivals[pin.replace('\\', '')] = (clock, float(value))
            latest[clock] = max(latest.get(clock, float('-inf')), float(value))
    if not arrivals:
        raise InputError(f'{path}: no arrivals')
    return {'pins': arrivals, 'latest': latest}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

GROUP_ORDER = [
    ('flops', 'Flops and lockup latches'),
    ('clock_root', 'Clock root and trunk'),
    ('clock_tree', 'Clock branch buffers and leaf drivers'),
    ('clock_bank_gates', 'Bank clock gates'),
    ('other', 'Other logic'),
    ('srams', 'SRAMs'),
    ('fill', 'Fill cells'),
]


def group_table(result):
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUP_ORDER}
    for name, group in result['groups'].items():
        values = result['power'][name][1]
        entry = sums[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index] * 1e3
    table_total = sum(values[3] for _, values in result['power'].values()) * 1e3
    grouped = sum(entry[4] for entry in sums.values())
    if abs(grouped - table_total) > TOTAL_TOLERANCE_MW:
        raise InputError(f'groups sum to {grouped:.4f} mW, instances.tsv to {table_total:.4f} mW')
    reported = result['report'].get('power_mw')
    if reported is not None and abs(table_total - reported) > TOTAL_TOLERANCE_MW:
        raise InputError(f'instances.tsv sums to {table_total:.4f} mW, the sign-off report to {reported:.4f} mW')
    return sums, table_total, reported


def bank_rows(result, aggregate):
    banks = {}
    for name, flop in result['flops'].items():
        path = lanes(flop['path']) if aggregate else flop['path']
        key = (path, flop['register'])
        bank = banks.setdefault(key, {'flops': [], 'domains': set(), 'tags': set()})
        bank['flops'].append(name)
        bank['domains'].add(flop['domain'])
        bank['tags'].add(flop['tag'] or flop['kind'])
    rows = []
    arrivals = result['arrivals']
    for (path, register), bank in banks.items():
        members = [result['flops'][name] for name in bank['flops']]
        enabled = [flop for flop in members if flop['tag'] == 'DFFE' or flop['bank_gate']]
        traced = [flop for flop in enabled if flop['duty'] is not None]
        duty = sum(flop['duty'] for flop in traced) / len(traced) if traced else None
        toggle = sum(flop['toggle'] for flop in members) / len(members)
        quiet = [flop for flop in members if flop['toggle'] < QUIET_LIMIT]
        row = {
            'path': path, 'register': register, 'unit': lanes(unit_of(path)) if aggregate else unit_of(path),
            'domain': ','.join(sorted(bank['domains'])), 'width': len(members),
            'enable': 'gate' if any(flop['bank_gate'] for flop in members) else
                      ('yes' if len(enabled) == len(members) else ('part' if enabled else 'no')),
            'traced': len(traced), 'untraced': len(enabled) - len(traced),
            'duty': duty, 'toggle': toggle, 'quiet': len(quiet),
            'power': sum(flop['power'] for flop in members) * 1e3,
            'arrival_min': None, 'arrival_max': None,
        }
        if arrivals:
            values = []
            for name in bank['flops']:
                pin = name + '/' + result['design'].library.clock_pins(result['flops'][name]['cell'])[0]
                if pin not in arrivals['pins']:
                    raise InputError(f'no clock arrival for {pin}')
                values.append(arrivals['pins'][pin][1])
            row['arrival_min'], row['arrival_max'] = min(values), max(values)
        rows.append(row)
    rows.sort(key=lambda row: -row['power'])
    return rows


def text(value, digits):
    return '' if value is None else f'{value:.{digits}f}'


def write_tsv(path, header, rows):
    with open(path, 'w') as handle:
        handle.write('\t'.join(header) + '\n')
        for row in rows:
            handle.write('\t'.join(str(value) for value in row) + '\n')


BANK_HEADER = ['path', 'register', 'unit', 'domain', 'width', 'enable', 'enable_traced', 'enable_untraced',
               'enable_duty', 'toggle_fraction', 'quiet_flops', 'flop_mw', 'arrival_min_ns', 'arrival_max_ns']


def bank_line(row):
    return [row['path'], row['register'], row['unit'], row['domain'], row['width'], row['enable'], row['traced'],
            row['untraced'], text(row['duty'], 4), text(row['toggle'], 5), row['quiet'], text(row['power'], 4),
            text(row['arrival_min'], 3), text(row['arrival_max'], 3)]


# Banks worth a gate: a load enable, eight flops or more and a low duty. A
# bank is a candidate only where it also has room below the latest sink of its
# domain for the gate's own delay, and the others are listed with their room.
def candidates(rows, latest):
    chosen = []
    for row in rows:
        if row['enable'] not in ('yes', 'gate') or row['width'] < 8 or row['duty'] is None or row['duty'] >= 0.25:
            continue
        if ',' in row['domain'] or row['arrival_max'] is None:
            continue
        chosen.append((row, latest[row['domain']] - row['arrival_max']))
    chosen.sort(key=lambda item: (item[0]['domain'], -item[0]['power']))
    return chosen


def write_outputs(result, out, room):
    os.makedirs(out, exist_ok=True)
    sums, table_total, reported = group_table(result)
    group_rows = []
    for key, title in GROUP_ORDER:
        count, internal, switching, leakage, total = sums[key]
        group_rows.append([key, count, f'{internal:.4f}', f'{switching:.4f}', f'{leakage:.4f}', f'{total:.4f}',
                           f'{100.0 * total / table_total:.1f}'])
    group_rows.append(['total', sum(entry[0] for entry in sums.values()), '', '', '', f'{table_total:.4f}', '100.0'])
    write_tsv(os.path.join(out, 'groups.tsv'),
              ['group', 'cells', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw', 'percent'], group_rows)

    flops = result['flops']
    write_tsv(os.path.join(out, 'flops.tsv'),
              ['instance', 'cell', 'domain', 'bank_gate', 'tag', 'enable_net', 'hold_level', 'enable_match',
               'enable_duty', 'untraced', 'toggle_fraction', 'power_mw'],
              [[name, flop['cell'], flop['domain'], flop['bank_gate'] or '', flop['tag'], flop['enable_net'],
                flop['hold_level'], flop['match'], text(flop['duty'], 4), flop['untraced'], f"{flop['toggle']:.5f}",
                f"{flop['power'] * 1e3:.5f}"] for name, flop in sorted(flops.items())])

    banks = bank_rows(result, False)
    merged = bank_rows(result, True)
    write_tsv(os.path.join(out, 'banks.tsv'), BANK_HEADER, [bank_line(row) for row in banks])
    write_tsv(os.path.join(out, 'banks_lanes.tsv'), BANK_HEADER, [bank_line(row) for row in merged])

    # Domains seen per unit
    units = defaultdict(lambda: defaultdict(int))
    for flop in flops.values():
        units[lanes(unit_of(flop['path']))][flop['domain']] += 1
    design = result['design']
    branch_rows = []
    for net, driver in sorted(result['branch_nets'].items()):
        sinks = [key for key, value in result['domains'].items() if value[1] == net]
        clocks_seen = sorted({result['domains'][key][0] for key in sinks})
        branch_rows.append([net, driver, ','.join(clocks_seen), len(sinks)])
    write_tsv(os.path.join(out, 'branches.tsv'), ['branch_net', 'driver', 'clock', 'sinks'], branch_rows)

    # Summary figures
    flip_flops = [flop for flop in flops.values() if flop['kind'] == 'ff']
    latches = [flop for flop in flops.values() if flop['kind'] == 'latch']
    quiet = [flop for flop in flip_flops if flop['toggle'] < QUIET_LIMIT]
    enabled = [flop for flop in flops.values() if flop['tag'] == 'DFFE' or flop['bank_gate']]
    untraced = [flop for flop in enabled if flop['duty'] is None]
    reasons = defaultdict(int)
    for flop in untraced:
        reasons[flop['untraced']] += 1
    clock_total = sum(sums[key][4] for key in ('clock_root', 'clock_tree', 'clock_bank_gates'))

    lines = [
        f'sign-off folder       {result["signoff"]}',
        f'total                 {table_total:8.3f} mW (instances.tsv)'
        + (f', {reported:.3f} mW in the sign-off report' if reported is not None else ''),
        f'flops                 {sums["flops"][4]:8.3f} mW ({len(flip_flops)} flops, {len(latches)} lockup latches)',
        f'clock network         {clock_total:8.3f} mW (root {sums["clock_root"][4]:.3f}, '
        f'tree {sums["clock_tree"][4]:.3f}, bank gates {sums["clock_bank_gates"][4]:.3f})',
        f'other logic           {sums["other"][4]:8.3f} mW',
        f'srams                 {sums["srams"][4]:8.3f} mW',
        f'quiet flops           {len(quiet)} of {len(flip_flops)} change on fewer than 1% of their clock edges, '
        f'{sum(flop["power"] for flop in quiet) * 1e3:.3f} mW',
        f'load enables          {len(enabled)} flops, {len(enabled) - len(untraced)} traced, '
        f'{len(untraced)} not traced'
        + (' (' + ', '.join(f'{reason} {count}' for reason, count in sorted(reasons.items())) + ')' if reasons else ''),
        f'split gates           {" ".join(sorted(result["split_gates"]))}',
        '',
        'domain edges per second',
    ]
    for clock, rate in sorted(result['domain_rate'].items()):
        lines.append(f'  {clock:<10} {rate:12.5g}')
    lines += ['', 'flops per unit and domain']
    for unit in sorted(units):
        lines.append(f'  {unit:<24} ' + ', '.join(f'{clock} {count}' for clock, count in sorted(units[unit].items())))

    if result['arrivals']:
        latest = result['arrivals']['latest']
        lines += ['', 'latest clock arrival per domain (func, slow)']
        for clock in sorted(latest):
            lines.append(f'  {clock:<10} {latest[clock]:7.3f} ns')
        chosen = candidates(merged, latest)
        write_tsv(os.path.join(out, 'candidates.tsv'), BANK_HEADER + ['room_ns', 'room_met'],
                  [bank_line(row) + [f'{slack:.3f}', 'yes' if slack >= room else 'no'] for row, slack in chosen])
        admitted = [(row, slack) for row, slack in chosen if slack >= room]
        lines += ['', f'banks with a load enable, width 8 or more and duty below 0.25: {len(chosen)} '
                      f'({sum(row["width"] for row, _ in chosen)} flops, '
                      f'{sum(row["power"] for row, _ in chosen):.3f} mW of flop power)',
                  f'of these at least {room:.2f} ns below the latest sink of their domain (candidates): '
                  f'{len(admitted)} ({sum(row["width"] for row, _ in admitted)} flops, '
                  f'{sum(row["power"] for row, _ in admitted):.3f} mW)',
                  f'  {"domain":<9} {"bank":<40} {"width":>5} {"duty":>7} {"untraced":>8} {"flop_mw":>8} '
                  f'{"max_ns":>7} {"room_ns":>7}']
        for row, slack in chosen:
            lines.append(f'  {row["domain"]:<9} {row["path"] + "/" + row["register"]:<40} {row["width"]:5d} '
                         f'{row["duty"]:7.4f} {row["untraced"]:8d} {row["power"]:8.3f} '
                         f'{row["arrival_max"]:7.3f} {slack:7.3f}' + ('  candidate' if slack >= room else ''))
    lines += ['', 'POWER GROUPS PASS']
    summary = '\n'.join(lines)
    open(os.path.join(out, 'summary.txt'), 'w').write(summary + '\n')
    print(summary)


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Each broken copy of the sign-off folder must fail with its own message, and
# the intact copy must pass.
SELFTEST_CASES = [
    ('intact', None),
    ('truncated_power', 'instances.tsv'),
    ('missing_flop_activity', 'no activity for pin'),
    ('clock_through_logic', 'is no buffer, inverter, mux or gate'),
    ('changed_power', 'the sign-off report'),
]


def selftest(signoff, out, liberty_files):
    work = os.path.join(out, 'selftest')
    shutil.rmtree(work, ignore_errors=True)
    files = ('layout/final.v', 'power/instances.tsv', 'activity/activity.tcl', 'power/mode.sdc', 'report.json')

    def copy(case, changed):
        folder = os.path.join(work, case)
        for relative in files:
            os.makedirs(os.path.dirname(os.path.join(folder, relative)), exist_ok=True)
            source = os.path.join(signoff, relative)
            if relative in changed:
                open(os.path.join(folder, relative), 'w').write(changed[relative])
            elif os.path.isfile(source):
                os.symlink(os.path.abspath(source), os.path.join(folder, relative))
        return folder

    def read(relative):
        return open(os.path.join(signoff, relative)).read()

    power = read('power/instances.tsv')
    activity = read('activity/activity.tcl')
    netlist = read('layout/final.v')
    changes = {'intact': {}}

    changes['truncated_power'] = {'power/instances.tsv': power[:len(power) // 2]}

    flop = re.search(r'^set "::so::activity\((\S+?\$_DFFE\S*?)\.Q\)"', activity, re.M)
    if not flop:
        raise InputError('self-test: no flop found in the activity')
    prefix = 'set "::so::activity(' + flop.group(1) + '.'
    changes['missing_flop_activity'] = {
        'activity/activity.tcl': ''.join(line for line in activity.splitlines(True) if not line.startswith(prefix))}

    # A leaf clock inverter becomes a NOR gate in both the netlist and the
    # power table, so only the clock trace can notice it.
    leaf = re.search(r'^(\s*)sg13g2_inv_(\d+)(\s+(\S+)\s*\((?:(?!;).)*?\.Y\(clknet_leaf_)', netlist, re.M | re.S)
    if not leaf:
        raise InputError('self-test: no leaf clock inverter found')
    name = leaf.group(4)
    changes['clock_through_logic'] = {
        'layout/final.v': netlist[:leaf.start()] + leaf.group(1) + 'sg13g2_nor2_1' + leaf.group(3)
        + netlist[leaf.end():],
        'power/instances.tsv': re.sub(r'^(' + re.escape(name) + r'\t)sg13g2_inv_\d+\t', r'\1sg13g2_nor2_1\t',
                                      power, count=1, flags=re.M),
    }

    # One flop's power doubles, consistently in its own row.
    lines = power.splitlines(True)
    for index, line in enumerate(lines):
        fields = line.rstrip('\n').split('\t')
        if '$_DFF' in fields[0]:
            lines[index] = '\t'.join(fields[:2] + [repr(2 * float(value)) for value in fields[2:]]) + '\n'
            break
    changes['changed_power'] = {'power/instances.tsv': ''.join(lines)}

    failures = 0
    for case, expected in SELFTEST_CASES:
        folder = copy(case, changes[case])
        command = [sys.executable, os.path.abspath(__file__), folder, '--out', os.path.join(folder, 'out')]
        for path in liberty_files or []:
            command += ['--liberty', path]
        completed = subprocess.run(command, capture_output=True, text=True)
        output = completed.stdout + completed.stderr
        message = next((line for line in output.splitlines() if 'FAIL' in line), '')
        if expected is None:
            good = completed.returncode == 0 and 'POWER GROUPS PASS' in output
        else:
            good = completed.returncode == 1 and expected in output
        failures += not good
        print(f'{case:<24} exit {completed.returncode}  {"as expected" if good else "NOT AS EXPECTED"}  {message}')
    print(f'POWER GROUPS SELF-TEST {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Workload power by group and register bank')
    parser.add_argument('signoff', help='sign-off folder of one level')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--liberty', action='append', help='Liberty file (default: the typical kit libraries)')
    parser.add_argument('--arrival', help='clock arrivals per sink pin from bank_arrival.tcl')
    parser.add_argument('--room', type=float, default=0.30, help='room below the latest sink for a gate, ns')
    parser.add_argument('--selftest', action='store_true', help='check that broken inputs fail')
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest(arguments.signoff, arguments.out, arguments.liberty)
    try:
        result = analyse(arguments.signoff, arguments.liberty, arguments.arrival)
        result['signoff'] = arguments.signoff
        write_outputs(result, arguments.out, arguments.room)
    except (InputError, OSError) as error:
        print(f'POWER GROUPS FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
