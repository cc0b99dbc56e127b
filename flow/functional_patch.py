#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# functional_patch.py  Smallest patch from the patched netlist to the layout
# ------------------------------------------------------------------------------
"""Smallest patch that gives the layout the functions of the patched netlist."""

import argparse
import random
import re
import sys

BLOCK = 1024
BLOCKS = 64
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1

# A layout net stands in for a new net only where both values appear often
# enough that equal signatures are not chance. Rarer nets are copied.
MINORITY = 96

# Change-point search: bands of the start values, and layout nets tried for
# each new net
BANDS = 8
NEAREST = 6

# Searches, each with the matches and change-point groups that failed before
# barred, and the seeds of new values that each search is tried on
ATTEMPTS = 16
TRIALS = 1

# A change point that corrects a single endpoint was seen right on the
# search's values and wrong on one value in 65,536 of another seed. Such an
# endpoint gets its own cone, which costs about as many gates.
LEAST_CORRECTED = 2


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*{', text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            depth += char == '{'
            depth -= char == '}'
            index += 1
        body = text[match.end():index]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body))
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*{', body):
            depth, position = 1, pin.end()
            while depth:
                char = body[position]
                depth += char == '{'
                depth -= char == '}'
                position += 1
            pin_body = body[pin.end():position]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
        cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def compile_function(expression):
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'v["{m.group(1)}"]', text)
    text = re.sub(r'\)\s*(v\[|~|\()', r') & \1', text)
    text = re.sub(r'(\])\s+(v\[|~|\()', r'\1 & \2', text)
    if text.strip() in ('1', '0'):
        constant = MASK if text.strip() == '1' else 0
        return lambda v: constant
    return eval(f'lambda v: ({text}) & mask', {'mask': MASK})


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def register_key(instance):
    return re.sub(r'\$_.*$', '', plain(instance))


class Netlist:
    def __init__(self):
        self.ports = {}       # port bit -> (direction, net)
        self.cells = {}       # instance -> (master, {pin: net})
        self.places = {}      # instance -> (x, y)


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    assigns = []
    for statement in text.split(';'):
        words = statement.strip()
        declared = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$', words, re.S)
        if declared:
            direction = declared.group(1).upper()
            for name in declared.group(5).split(','):
                name = plain(name)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f'{name}[{bit}]'] = (direction, f'{name}[{bit}]')
                else:
                    netlist.ports[name] = (direction, name)
            continue
        assigned = re.match(r'assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$', words, re.S)
        if assigned:
            assigns.append((plain(assigned.group(1)), plain(assigned.group(2))))
            continue
        instance = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', words, re.S)
        if instance and instance.group(1) not in ('module', 'wire'):
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', instance.group(3)):
                if net.strip():
                    pins[pin] = plain(net)
            netlist.cells[plain(instance.group(2))] = (instance.group(1), pins)
    # An assigned port is read through the net that drives it
    for target, source in assigns:
        if target in netlist.ports:
            netlist.ports[target] = (netlist.ports[target][0], source)
    return netlist


def tcl_words(line):
    words, index = [], 0
    while index < len(line):
        if line[index] == ' ':
            index += 1
            continue
        if line[index] == '{':
            end = line.index('}', index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(' ', index)
            end = len(line) if end < 0 else end
            words.append(line[index:end])
            index = end
    return words


def read_layout(path):
    """Connectivity dumped from the layout database, with its own names."""
    netlist = Netlist()
    for line in open(path):
        words = tcl_words(line.rstrip('\n'))
        if words[0] == 'port':
            netlist.ports[words[1]] = (words[2], words[3])
        elif words[0] == 'cell':
            name, master, x, y = words[1], words[2], int(words[3]), int(words[4])
            pins = dict(zip(words[5::2], words[6::2]))
            netlist.cells[name] = (master, pins)
            netlist.places[name] = (x, y)
    return netlist


# ------------------------------------------------------------------------------
# Start values
# ------------------------------------------------------------------------------

# Uniform values alone almost never meet a wide equality, such as a symbol
# count against the next frame start, so every frame-start term would read as
# constant. Some blocks of values therefore give every bus bit of one index
# the same shared value, exactly or with a few flips, so that counters,
# pointers and frame numbers meet and differ by small amounts. In the last
# mode each bus takes one of three shared words, so that two buses are equal
# in a third of those blocks and unrelated otherwise.
MODES = ('uniform', 'biased', 'aligned', 'aligned_noise', 'aligned_sparse', 'aligned_pairs', 'aligned_light')


def bus_index(key):
    match = re.search(r'\[(\d+)\]$', key[1])
    return int(match.group(1)) if match else None


def bus_name(key):
    return re.sub(r'\[\d+\]$', '', key[1])


def leaf_generator(seed):
    cache = {}
    shared = {}

    def bits(generator, bias):
        value = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            value = value & generator.getrandbits(BLOCK) if bias > 0 else value | generator.getrandbits(BLOCK)
        return value

    def shared_word(block, index, which):
        if (block, index, which) not in shared:
            generator = random.Random(f'{seed}:shared:{block}:{index}:{which}')
            bias = 3 if MODES[block % len(MODES)] == 'aligned_sparse' else 1
            shared[(block, index, which)] = bits(generator, bias)
        return shared[(block, index, which)]

    def values(key):
        if key not in cache:
            generator = random.Random(f'{seed}:{key}')
            index = bus_index(key)
            total = 0
            for block in range(BLOCKS):
                mode = MODES[block % len(MODES)]
                if mode == 'uniform' or index is None:
                    value = bits(generator, 1 if mode == 'uniform' else generator.choice((1, 2, -2, 3, -3)))
                elif mode == 'biased':
                    value = bits(generator, generator.choice((2, -2, 4, -4, 3, -3)))
                elif mode == 'aligned_noise':
                    value = shared_word(block, index, 0) ^ bits(generator, 4)
                elif mode == 'aligned_light':
                    value = shared_word(block, index, 0) ^ bits(generator, 6)
                elif mode == 'aligned_pairs':
                    which = random.Random(f'{seed}:{bus_name(key)}:{block}').randrange(3)
                    value = shared_word(block, index, which)
                else:
                    value = shared_word(block, index, 0)
                total |= value << (block * BLOCK)
            cache[key] = total & MASK
        return cache[key]
    return values


def minority(value):
    ones = bin(value).count('1')
    return min(ones, WIDTH - ones)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Every net is simulated on the same values of the leaves (register and macro
# outputs, input ports), which keep their names through synthesis and layout.

class Simulation:
    def __init__(self, netlist, library, leaf_values):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.leaf_of = {}
        self.functions = {}
        self.supports = {}
        for port, (direction, net) in netlist.ports.items():
            if direction == 'INPUT' and net != '-':
                self.values[net] = leaf_values(('port', port))
                self.leaf_of[net] = ('port', port)
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f'functional_patch: no Liberty cell {master}')
            for pin, net in pins.items():
                direction = cell['pins'].get(pin, ('input', None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell['sequential'] or master.startswith('RM_'):
                for pin, net in pins.items():
                    if cell['pins'].get(pin, ('input',))[0] != 'output':
                        continue
                    key = register_key(name)
                    if pin == 'Q_N':
                        self.values[net] = ~leaf_values(('cell', key, 'Q')) & MASK
                        self.leaf_of[net] = ('cell', key, 'Q_N')
                    else:
                        self.values[net] = leaf_values(('cell', key, pin))
                        self.leaf_of[net] = ('cell', key, pin)

    def is_gate(self, name):
        master = self.netlist.cells[name][0]
        return not (self.library[master]['sequential'] or master.startswith('RM_'))

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        return [(p, pins[p]) for p, (d, _) in cell['pins'].items() if d == 'input' and p in pins]

    def evaluate(self, name, pin, values):
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell['pins'][pin][1])
        arguments = {p: 0 for p, (d, _) in cell['pins'].items() if d == 'input'}
        for p, n in self.inputs(name):
            arguments[p] = values(n)
        return self.functions[key](arguments)

    def support(self, net, index):
        """Leaves that the net depends on, as a bit set over index."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.leaf_of:
                leaf = self.leaf_of[current]
                if leaf[0] == 'cell' and leaf[2] == 'Q_N':
                    leaf = (leaf[0], leaf[1], 'Q')
                self.supports[current] = 1 << index.setdefault(leaf, len(index))
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = [n for _, n in self.inputs(name)]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            total = 0
            for n in inputs:
                total |= self.supports[n]
            self.supports[current] = total
            stack.pop()
        return self.supports[net]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            missing = [n for _, n in self.inputs(name) if n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit('functional_patch: combinational loop')
                continue
            self.values[current] = self.evaluate(name, pin, self.values.__getitem__)
            stack.pop()
        return self.values[net]

    def key(self, net, index):
        return (self.value(net), self.support(net, index))

    def fanout(self, nets):
        """Nets of the combinational fan-out of nets, in evaluation order."""
        seen, order = set(), []
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            for name, _ in self.loads.get(net, []):
                if not self.is_gate(name):
                    continue
                master, pins = self.netlist.cells[name]
                for pin, other in pins.items():
                    if self.library[master]['pins'][pin][0] == 'output' and other not in seen:
                        stack.append((other, False))
        order.reverse()
        return order

    def resimulate(self, overrides, index):
        """Values and supports of the fan-out of overridden nets."""
        values = {net: value for net, (value, _) in overrides.items()}
        supports = {net: support for net, (_, support) in overrides.items()}
        for net in self.fanout(list(overrides)):
            if net in overrides:
                continue
            name, pin = self.driver[net]
            values[net] = self.evaluate(name, pin, lambda n: values[n] if n in values else self.value(n))
            total = 0
            for _, n in self.inputs(name):
                total |= supports[n] if n in supports else self.support(n, index)
            supports[net] = total
        return values, supports


def registers(netlist, library):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell['sequential'] and 'D' in pins and not master.startswith('sg13g2_dll'):
            found[register_key(name)] = name
    return found


def database_name(name):
    return re.sub(r'([/\[\]])', r'\\\1', plain(name))


def take_over(library, old, new, layout):
    """Registers that the patched netlist drops, each taken over in the layout
    by a new register of the same module, cell, clock and reset. The layout's
    register and its output net are renamed here as the layout script will
    rename them, so that the patch sees them under the new names."""
    new_regs, old_regs, layout_regs = registers(new, library), registers(old, library), registers(layout, library)
    added = [key for key in sorted(new_regs) if key not in layout_regs]
    kept = [key for key in sorted(old_regs) if key in new_regs]
    control = ('CLK', 'RESET_B', 'SET_B')

    # Clock and reset nets are named anew by each synthesis, so they are
    # compared through a register that both netlists hold on the same nets.
    def same_control(old_pins, new_pins):
        for key in kept:
            old_kept, new_kept = old.cells[old_regs[key]][1], new.cells[new_regs[key]][1]
            if all(old_kept.get(pin) == old_pins.get(pin) and new_kept.get(pin) == new_pins.get(pin)
                   for pin in control):
                return True
        return False

    taken = []
    for key in sorted(k for k in layout_regs if k not in new_regs):
        partner = None
        if key in old_regs:
            old_master, old_pins = old.cells[old_regs[key]]
            for candidate in added:
                master, pins = new.cells[new_regs[candidate]]
                if candidate.rsplit('/', 1)[0] != key.rsplit('/', 1)[0] or master != old_master:
                    continue
                if same_control(old_pins, pins):
                    partner = candidate
                    break
        if partner is None:
            raise SystemExit(f'functional_patch: register {key} is missing from the new netlist, and no new '
                             f'register of its module, cell, clock and reset takes it over')
        added.remove(partner)
        old_name = layout_regs[key]
        new_name = database_name(new_regs[partner])
        if new_name in layout.cells:
            raise SystemExit(f'functional_patch: {new_name} is already in the layout')
        layout.cells[new_name] = layout.cells.pop(old_name)
        layout.places[new_name] = layout.places.pop(old_name)
        old_net = layout.cells[new_name][1].get('Q', '')
        new_net = database_name(new.cells[new_regs[partner]][1]['Q'])
        used = {net for _, pins in layout.cells.values() for net in pins.values()}
        used |= {net for _, net in layout.ports.values()}
        if old_net == database_name(old.cells[old_regs[key]][1]['Q']) and new_net not in used:
            for _, pins in layout.cells.values():
                for pin, net in pins.items():
                    if net == old_net:
                        pins[pin] = new_net
        else:
            new_net = old_net
        taken.append((key, partner, old_name, new_name, old_net, new_net))

        # The old netlist names the register so too, so that endpoints that
        # read it keep their baseline.
        old_cell, old_q = old_regs[key], old.cells[old_regs[key]][1]['Q']
        new_cell, new_q = new_regs[partner], new.cells[new_regs[partner]][1]['Q']
        old.cells[new_cell] = old.cells.pop(old_cell)
        if not any(new_q in pins.values() for _, pins in old.cells.values()):
            for _, pins in old.cells.values():
                for pin, net in pins.items():
                    if net == old_q:
                        pins[pin] = new_q
    return taken


def endpoints(netlist, library):
    """Register inputs, macro inputs and output ports, by names common to both netlists."""
    found = {}
    for key, name in registers(netlist, library).items():
        found[('D', key)] = netlist.cells[name][1]['D']
    for name, (master, pins) in netlist.cells.items():
        if master.startswith('RM_'):
            for pin, net in pins.items():
                if library[master]['pins'].get(pin, ('input',))[0] == 'input':
                    found[('macro', plain(name), pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == 'OUTPUT' and net != '-':
            found[('port', port)] = net
    return found


def find_loop(sim):
    """A net on a combinational loop, or None."""
    state = {}
    for start in sim.driver:
        if start in state:
            continue
        stack = [(start, iter(()))]
        state[start] = 1
        name = sim.driver[start][0]
        if sim.is_gate(name) and start not in sim.leaf_of:
            stack[-1] = (start, iter([n for _, n in sim.inputs(name)]))
        while stack:
            net, inputs = stack[-1]
            following = next(inputs, None)
            if following is None:
                state[net] = 2
                stack.pop()
                continue
            if state.get(following) == 1:
                return following
            if following in state or following not in sim.driver or following in sim.leaf_of:
                continue
            state[following] = 1
            driver = sim.driver[following][0]
            inputs = iter([n for _, n in sim.inputs(driver)]) if sim.is_gate(driver) else iter(())
            stack.append((following, inputs))
    return None


# ------------------------------------------------------------------------------
# Patch search
# ------------------------------------------------------------------------------

def unit_of(instance):
    match = re.match(r'(g_lane\[(\d+)\]\.u_(\w+)|u_(\w+))', instance)
    if not match:
        return 'top'
    return f'lane{match.group(2)}_{match.group(3)}' if match.group(2) else match.group(4)


def group_of(end):
    """Unit of an endpoint and its first index, which in the aligner is the lane."""
    name = end_name(end)
    index = re.search(r'/[^/\[]*\[(\d+)\]', name)
    return unit_of(name) + (f'[{index.group(1)}]' if index else '')


def end_name(end):
    return '/'.join(end[1:]) if end[0] != 'D' else end[1]


class Patch:
    """Changes that make the layout compute what the patched netlist computes.

    A change point is a layout net whose driver is replaced by a copy of the
    patched netlist's logic, so that every gate behind it keeps its place and
    wiring and computes its new function. Endpoints that no change point
    corrects get their own cone, as the fallback."""

    def __init__(self, library, old, new, layout, seed, banned_matches=(), forced=(), closed_units=()):
        self.library = library
        self.banned_matches = set(banned_matches)
        self.forced = set(forced)
        self.closed_units = set(closed_units)
        self.match_log = []
        leaves = leaf_generator(seed)
        self.leaves = leaves
        self.old, self.new, self.layout = old, new, layout
        self.old_sim = Simulation(old, library, leaves)
        self.new_sim = Simulation(new, library, leaves)
        self.layout_sim = Simulation(layout, library, leaves)
        self.index = {}
        self.new_ends = endpoints(new, library)
        self.layout_ends = endpoints(layout, library)
        self.old_ends = endpoints(old, library)

    # Endpoints that the patch changes, against the layout; differences that
    # the layout had against 1.0 synthesis already (scan outputs) stay.
    def changed_endpoints(self):
        new_regs = registers(self.new, self.library)
        layout_regs = registers(self.layout, self.library)
        self.added = sorted(k for k in new_regs if k not in layout_regs)
        missing = sorted(k for k in layout_regs if k not in new_regs)
        if missing:
            raise SystemExit(f'functional_patch: registers missing from the new netlist: {missing[:5]}')
        self.changed, self.baseline = [], []
        for end, net in sorted(self.new_ends.items()):
            if end not in self.layout_ends:
                if end[0] != 'D':
                    raise SystemExit(f'functional_patch: endpoint {end} not in the layout')
                continue
            layout_key = self.layout_sim.key(self.layout_ends[end], self.index)
            if self.new_sim.key(net, self.index) == layout_key:
                continue
            old_net = self.old_ends.get(end)
            if old_net is not None and self.old_sim.key(old_net, self.index) != layout_key:
                self.baseline.append(end)
                continue
            self.changed.append(end)
        self.synth_changed = []
        for end, net in sorted(self.new_ends.items()):
            if end in self.old_ends and self.new_sim.key(net, self.index) != self.old_sim.key(self.old_ends[end], self.index):
                self.synth_changed.append(end)
        self.silent = [end for end in self.changed
                       if self.new_sim.value(self.new_ends[end]) == self.layout_sim.value(self.layout_ends[end])]

    # Nets of the new netlist without a layout net of the same function
    def unmatched(self):
        self.by_key = {}
        for net in set(self.layout_sim.driver) | set(self.layout_sim.leaf_of):
            driver = self.layout_sim.driver.get(net)
            if driver and not self.layout_sim.is_gate(driver[0]) and net not in self.layout_sim.leaf_of:
                continue
            self.by_key.setdefault(self.layout_sim.key(net, self.index), []).append(net)
        cone, stack = set(), [self.new_ends[end] for end in self.changed]
        stack += [self.new.cells[registers(self.new, self.library)[key]][1]['D'] for key in self.added]
        while stack:
            net = stack.pop()
            if net in cone or net in self.new_sim.leaf_of:
                continue
            if self.matches(net):
                continue
            cone.add(net)
            driver = self.new_sim.driver.get(net)
            if driver:
                stack.extend(n for _, n in self.new_sim.inputs(driver[0]))
        self.cone = cone

    def matches(self, net):
        value = self.new_sim.value(net)
        key = (value, self.new_sim.support(net, self.index))
        if key not in self.by_key:
            return False
        driver = self.new_sim.driver.get(net)
        tie = driver and self.new.cells[driver[0]][0] in ('sg13g2_tiehi', 'sg13g2_tielo')
        return minority(value) >= MINORITY or (value in (0, MASK) and tie)

    # Change points: a layout net w and a new net x whose values agree
    # wherever no changed endpoint differs, so w plays the part of x there.
    # Each pair is tried by simulating the layout with w driven as x, and
    # kept when it corrects endpoints and spoils none.
    def change_points(self):
        sim = self.layout_sim
        self.targets = {end: self.new_sim.key(self.new_ends[end], self.index) for end in self.new_ends}
        watched = {}
        self.closed = {}
        for end, net in self.layout_ends.items():
            if group_of(end) in self.closed_units:
                self.closed[net] = end
            elif end in self.targets and end not in self.baseline and end not in self.forced:
                watched.setdefault(net, []).append(end)

        self.points, self.disturbed, self.redriven = [], set(), set()
        self.candidate_count = 0
        self.rounds = 0
        while self.search_round(sim, watched, self.rounds):
            self.rounds += 1
        self.remaining = [end for end in self.changed if end not in self.forced and
                          (group_of(end) in self.closed_units or
                           sim.key(self.layout_ends[end], self.index) != self.targets[end])]
        self.remaining += sorted(self.forced)

    # Later rounds compare against the layout as already changed, so their
    # masks cover only the endpoints still open.
    def search_round(self, sim, watched, round_number):
        # Each new net x is compared with the layout nets on the values where
        # none of the changed endpoints behind it differ, since elsewhere x
        # and the net that it replaces must differ.
        open_ends = [end for end in self.changed if end not in self.forced and
                     group_of(end) not in self.closed_units and
                     sim.key(self.layout_ends[end], self.index) != self.targets[end]]
        differ = {end: self.new_sim.value(self.new_ends[end]) ^ sim.value(self.layout_ends[end])
                  for end in open_ends}
        changed_at = {}
        for end in open_ends:
            changed_at.setdefault(self.new_ends[end], []).append(end)
        groups = {}
        for x in sorted(self.cone):
            ends = frozenset(e for n in self.new_sim.fanout([x]) for e in changed_at.get(n, []))
            if ends:
                groups.setdefault(ends, []).append(x)
        candidates = []
        if not self.points:
            total = 0
            for end in open_ends:
                total |= differ[end]
            self.differ_vectors = bin(total).count('1')
        masks = {}
        for ends, nets in groups.items():
            mask = 0
            for end in ends:
                mask |= differ[end]
            masks.setdefault(mask, [set(), []])
            masks[mask][0].update(ends)
            masks[mask][1].extend(nets)
        for mask, (ends, nets) in masks.items():
            keep = ~mask & MASK
            kept = bin(keep).count('1')
            # A difference that no endpoint shows (a term masked further on)
            # would hide a pair from an exact compare, so the kept values are
            # cut into bands and a pair that agrees on one band is tried.
            bands = [keep & (((1 << (WIDTH // BANDS)) - 1) << (band * WIDTH // BANDS)) for band in range(BANDS)]
            by_band = [{} for _ in bands]
            for net in self.fanin(sim, [self.layout_ends[end] for end in ends]):
                name, pin = sim.driver[net]
                master = self.layout.cells[name][0]
                outputs = [p for p, (d, _) in self.library[master]['pins'].items() if d == 'output']
                if len(outputs) != 1 or master in ('sg13g2_tiehi', 'sg13g2_tielo'):
                    continue
                value = sim.value(net)
                for band, mask_bits in enumerate(bands):
                    by_band[band].setdefault(value & mask_bits, []).append(net)
            for x in nets:
                value = self.new_sim.value(x)
                ones = bin(value & keep).count('1')
                if min(ones, kept - ones) < MINORITY:
                    continue
                found = set()
                for band, mask_bits in enumerate(bands):
                    part = value & mask_bits
                    ones = bin(part).count('1')
                    if min(ones, bin(mask_bits).count('1') - ones) < MINORITY // BANDS:
                        continue
                    found.update(by_band[band].get(part, []))
                near = sorted(found, key=lambda w: (bin((sim.value(w) ^ value) & keep).count('1'), w))
                candidates.extend((x, w) for w in near[:NEAREST])
        self.candidate_count += len(candidates)

        def trial(x, w):
            values, supports = sim.resimulate({w: self.new_sim.key(x, self.index)}, self.index)
            fixed = broken = 0
            if any(net in self.closed for net in values):
                return 0, 1, values, supports
            for net in values:
                for end in watched.get(net, []):
                    good = (values[net], supports[net]) == self.targets[end]
                    before = sim.key(net, self.index) == self.targets[end]
                    fixed += good and not before
                    broken += before and not good
            return fixed, broken, values, supports

        reach = {}
        for x, w in candidates:
            if w not in reach:
                reach[w] = sum(len(watched.get(n, [])) for n in sim.fanout([w]))
        candidates.sort(key=lambda pair: (-reach[pair[1]], self.cost(pair[0]), pair[0], pair[1]))

        found = 0
        for x, w in candidates:
            if w in self.disturbed and (round_number == 0 or w in self.redriven):
                continue
            fixed, broken, values, supports = trial(x, w)
            if fixed < LEAST_CORRECTED or broken:
                continue
            for net in values:
                sim.values[net] = values[net]
                sim.supports[net] = supports[net]
            self.disturbed.update(values)
            self.redriven.add(w)
            self.points.append((x, w, fixed))
            found += 1
        return found

    @staticmethod
    def fanin(sim, nets):
        """Gate-driven nets in the combinational fan-in of nets."""
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net in sim.leaf_of or net not in sim.driver:
                continue
            name = sim.driver[net][0]
            if not sim.is_gate(name):
                continue
            seen.add(net)
            stack.extend(n for _, n in sim.inputs(name))
        return seen

    def cost(self, net):
        if not hasattr(self, 'costs'):
            self.costs = {}
        if net not in self.costs:
            seen, stack = set(), [net]
            while stack:
                current = stack.pop()
                if current in seen or current not in self.cone:
                    continue
                seen.add(current)
                driver = self.new_sim.driver.get(current)
                if driver:
                    stack.extend(n for _, n in self.new_sim.inputs(driver[0]))
            self.costs[net] = len(seen)
        return self.costs[net]

    # ------------------------------------------------------------------------------
    # Copies
    # ------------------------------------------------------------------------------

    def build(self):
        layout, new = self.layout, self.new
        old_names = {}
        for net in set(self.old_sim.driver) | set(self.old_sim.leaf_of):
            old_names.setdefault(self.old_sim.key(net, self.index), set()).add(net)
        leaf_nets = {leaf: net for net, leaf in self.layout_sim.leaf_of.items()}
        new_regs = registers(new, self.library)
        layout_regs = registers(layout, self.library)
        self.new_cells, self.detached, self.reconnects, self.flops = [], [], [], []
        self.copied_nets = []
        mapped, counter = {}, [0]

        def place_of(net):
            driver = self.layout_sim.driver.get(net)
            return layout.places[driver[0]] if driver else None

        # Among equal layout nets, the one that the 1.0 netlist's own gate
        # drives comes first, then the nearest to the anchor.
        def choose(candidates, key, anchor):
            names = old_names.get(key, set())
            preferred = [c for c in candidates if plain(c) in names] or candidates
            if anchor is None or len(preferred) == 1:
                return sorted(preferred)[0]
            ax, ay = layout.places[anchor]

            def distance(net):
                point = place_of(net)
                return (abs(point[0] - ax) + abs(point[1] - ay)) if point else 0
            return min(sorted(preferred), key=distance)

        # Nets that a copy may read besides the untouched layout: nets behind
        # change points, which already compute their new function, and the
        # copies themselves. A change point's copy must not read anything that
        # depends on its own net, or the patch would close a loop, so each
        # net carries the change points that it depends on.
        reach = {w: set(self.layout_sim.fanout([w])) for _, w, _ in self.points}
        post_by_key = {}
        for net in self.disturbed:
            if self.layout_sim.driver.get(net) and self.layout_sim.is_gate(self.layout_sim.driver[net][0]):
                post_by_key.setdefault(self.layout_sim.key(net, self.index), []).append(net)
        built = {}
        realized = {}
        depends = {}

        def post_depends(net):
            points = {w for w, nets in reach.items() if net in nets}
            if any(w not in built for w in points):
                return None
            total = set(points)
            for w in points:
                total |= built[w]
            return total

        def usable(net, target):
            if strict[0] and (depends.get(net) or (isinstance(net, str) and net in self.disturbed)):
                return False
            if isinstance(net, str) and net in self.disturbed and net not in depends:
                found = post_depends(net)
                if found is None:
                    return False
                depends[net] = found
            return target is None or target not in depends.get(net, set())

        def find(net, key, anchor, target, inverted=False):
            if key in realized and usable(realized[key], target):
                return realized[key]
            candidates = [c for c in self.by_key.get(key, [])
                          if c not in self.disturbed and (net, c, inverted) not in self.banned_matches]
            if not candidates:
                candidates = [c for c in post_by_key.get(key, [])
                              if usable(c, target) and (net, c, inverted) not in self.banned_matches]
            if not candidates:
                return None
            found = choose(candidates, key, anchor)
            self.match_log.append((net, found, inverted))
            return found

        def well_seen(value):
            return minority(value) >= MINORITY

        def add_cell(name, master, connections, anchor, target, net, output):
            deps = set()
            for pin, other in connections.items():
                if other != output:
                    deps |= depends.get(other if isinstance(other, str) else other, set())
            depends[output] = deps | ({target} if target is not None else set())
            self.new_cells.append((name, master, connections, anchor, target))
            self.copied_nets.append(net)

        def resolve(net, anchor, target=None):
            if target is None and net in mapped and usable(mapped[net], current[0]):
                return mapped[net]
            leaf = self.new_sim.leaf_of.get(net)
            if leaf is not None:
                if leaf in leaf_nets:
                    mapped[net] = leaf_nets[leaf]
                elif leaf[0] == 'cell' and leaf[1] in self.added:
                    mapped[net] = ('new', leaf)
                else:
                    raise SystemExit(f'functional_patch: leaf {leaf} not in the layout')
                return mapped[net]
            value, support = self.new_sim.key(net, self.index)
            driver = self.new_sim.driver.get(net)
            tie = driver and new.cells[driver[0]][0] in ('sg13g2_tiehi', 'sg13g2_tielo')
            if target is None and (well_seen(value) or (tie and value in (0, MASK))):
                found = find(net, (value, support), anchor, current[0])
                if found is not None:
                    mapped[net] = found
                    return found
            # The complement of a net at hand costs one inverter
            if well_seen(value):
                found = find(net, (~value & MASK, support), anchor, current[0], inverted=True)
                if found is not None:
                    counter[0] += 1
                    copy = f'eco_{unit_of(driver[0] if driver else "top")}_{counter[0]}'
                    output = target if target is not None else ('eco', f'{copy}_Y')
                    mapped[net] = output
                    add_cell(copy, 'sg13g2_inv_1', {'A': found, 'Y': output}, anchor, target, net, output)
                    realized.setdefault((value, support), output)
                    return output
            if driver is None:
                raise SystemExit(f'functional_patch: undriven net {net} in the new netlist')
            name, pin = driver
            master, pins = new.cells[name]
            counter[0] += 1
            copy = f'eco_{unit_of(name)}_{counter[0]}'
            output = target if target is not None else ('eco', f'{copy}_{pin}')
            mapped[net] = output
            connections = {pin: output}
            for other_pin, other_net in pins.items():
                if other_pin != pin:
                    connections[other_pin] = resolve(other_net, anchor)
            add_cell(copy, master, connections, anchor, target, net, output)
            realized.setdefault((value, support), output)
            return output

        # Change points, each copy driving the layout net in place of its old driver
        current = [None]
        strict = [False]
        self.copied_for = []
        for x, w, fixed in self.points:
            driver, pin = self.layout_sim.driver[w]
            self.detached.append((driver, pin, w))
            before = len(self.new_cells)
            current[0] = w
            resolve(x, driver, target=w)
            built[w] = depends[w]
            self.copied_for.append(len(self.new_cells) - before)
        current[0] = None

        # Endpoints that no change point corrected
        for end in self.remaining:
            if end[0] == 'D':
                instance, pin = layout_regs[end[1]], 'D'
            elif end[0] == 'macro':
                instance = next(n for n in layout.cells if plain(n) == end[1])
                pin = end[2]
            else:
                # An output port is driven through its port buffer, whose
                # input takes the cone.
                port_net = self.layout_ends[end]
                instance, out_pin = self.layout_sim.driver.get(port_net, (None, None))
                master = layout.cells[instance][0] if instance else None
                inputs = self.layout_sim.inputs(instance) if instance else []
                function = self.library[master]['pins'][out_pin][1] if instance else None
                if len(inputs) != 1 or function != inputs[0][0]:
                    raise SystemExit(f'functional_patch: output {end[1]} changed and is not driven by a buffer')
                pin = inputs[0][0]
            # An endpoint that a proof found wrong behind change points reads
            # nothing that they changed.
            before = len(self.new_cells)
            strict[0] = end in self.forced
            self.reconnects.append((instance, pin, resolve(self.new_ends[end], instance)))
            strict[0] = False
            self.copied_for.append(len(self.new_cells) - before)

        # New flops beside the registers of their module
        for key in self.added:
            new_name = new_regs[key]
            master, pins = new.cells[new_name]
            module = key.rsplit('/', 1)[0]
            neighbours = sorted(k for k in layout_regs if k.rsplit('/', 1)[0] == module)
            anchor = layout_regs[neighbours[0]] if neighbours else None
            connections = {}
            for pin, net in pins.items():
                if pin in ('Q', 'Q_N'):
                    connections[pin] = ('new', ('cell', key, pin))
                elif pin != 'CLK':
                    connections[pin] = resolve(net, anchor)
            self.flops.append((key, new_name, master, connections, anchor))

    # Gates of the layout that the patch leaves without loads, as the layout
    # script will sweep them
    def sweep(self):
        layout, sim = self.layout, self.layout_sim
        load_count = {}
        for net, loads in sim.loads.items():
            load_count[net] = sum(1 for name, _ in loads if layout.cells[name][0] != 'sg13g2_antennanp')
        for port, (direction, net) in layout.ports.items():
            if direction == 'OUTPUT':
                load_count[net] = load_count.get(net, 0) + 1
        for name, master, connections, anchor, target in self.new_cells:
            for pin, net in connections.items():
                if isinstance(net, str) and self.library[master]['pins'][pin][0] == 'input':
                    load_count[net] = load_count.get(net, 0) + 1
        for key, new_name, master, connections, anchor in self.flops:
            for net in connections.values():
                if isinstance(net, str):
                    load_count[net] = load_count.get(net, 0) + 1
        for instance, pin, net in self.reconnects:
            if isinstance(net, str):
                load_count[net] = load_count.get(net, 0) + 1
        swept, gone = [], set()
        worklist = []

        def remove(driver):
            master, pins = layout.cells[driver]
            swept.append(driver)
            gone.add(driver)
            for pin, other in pins.items():
                if self.library[master]['pins'].get(pin, ('input',))[0] == 'input':
                    load_count[other] -= 1
                    worklist.append(other)

        for instance, pin, net in self.reconnects:
            old_net = layout.cells[instance][1][pin]
            load_count[old_net] -= 1
            worklist.append(old_net)
        for driver, pin, w in self.detached:
            remove(driver)
        while worklist:
            net = worklist.pop()
            if load_count.get(net, 0) > 0 or net not in sim.driver:
                continue
            driver = sim.driver[net][0]
            if not sim.is_gate(driver) or driver in gone:
                continue
            remove(driver)
        self.swept = swept

    # The layout as the edits leave it, for the loop search and the
    # simulation against the patched netlist before any layout is made
    def patched(self):
        netlist = Netlist()
        netlist.ports = dict(self.layout.ports)
        netlist.cells = {name: (master, dict(pins)) for name, (master, pins) in self.layout.cells.items()}

        def net_name(net):
            if isinstance(net, str):
                return net
            if net[0] == 'eco':
                return net[1]
            return f'flop:{net[1][1]}:{net[1][2]}'

        for number, (driver, pin, w) in enumerate(self.detached):
            netlist.cells[driver][1][pin] = f'eco_detached_{number + 1}'
        for name, master, connections, anchor, target in self.new_cells:
            netlist.cells[name] = (master, {pin: net_name(net) for pin, net in connections.items()})
        for key, new_name, master, connections, anchor in self.flops:
            netlist.cells[new_name] = (master, {pin: net_name(net) for pin, net in connections.items()})
        for instance, pin, net in self.reconnects:
            netlist.cells[instance][1][pin] = net_name(net)
        for name in self.swept:
            del netlist.cells[name]
        return netlist

    # ------------------------------------------------------------------------------
    # Places beside the cones
    # ------------------------------------------------------------------------------

    # A copy that takes over a layout net goes where its old driver was. Other
    # new cells go to the mean place of the cells that they connect to, found
    # by repeated averaging where new cells feed each other.
    def places(self):
        layout, sim = self.layout, self.layout_sim

        def driver_place(net):
            driver = sim.driver.get(net)
            return layout.places[driver[0]] if driver else None

        fixed_points, links, driven_by = {}, {}, {}
        items = [cell[0] for cell in self.new_cells] + [f'flop:{flop[0]}' for flop in self.flops]
        for name, master, connections, anchor, target in self.new_cells:
            for pin, net in connections.items():
                if self.library[master]['pins'][pin][0] == 'output':
                    driven_by[net if isinstance(net, tuple) else ('old', net)] = name
            if target is not None:
                fixed_points[name] = [layout.places[anchor]] * 4
        for key, *_ in self.flops:
            driven_by[('new', ('cell', key, 'Q'))] = f'flop:{key}'
            driven_by[('new', ('cell', key, 'Q_N'))] = f'flop:{key}'

        def connect(item, net):
            other = driven_by.get(net if isinstance(net, tuple) else ('old', net))
            if other:
                if other != item:
                    links.setdefault(item, []).append(other)
                    links.setdefault(other, []).append(item)
            elif isinstance(net, str):
                point = driver_place(net)
                if point:
                    fixed_points.setdefault(item, []).append(point)

        for name, master, connections, anchor, target in self.new_cells:
            for pin, net in connections.items():
                if self.library[master]['pins'][pin][0] != 'output':
                    connect(name, net)
        for key, new_name, master, connections, anchor in self.flops:
            for pin, net in connections.items():
                if pin not in ('Q', 'Q_N', 'RESET_B'):
                    connect(f'flop:{key}', net)
        for instance, pin, net in self.reconnects:
            other = driven_by.get(net if isinstance(net, tuple) else ('old', net))
            if other:
                fixed_points.setdefault(other, []).append(layout.places[instance])

        places = {}
        for item in items:
            points = fixed_points.get(item)
            places[item] = tuple(sum(c) / len(points) for c in zip(*points)) if points else None
        for _ in range(40):
            for item in items:
                points = list(fixed_points.get(item, []))
                points += [places[o] for o in links.get(item, []) if places[o] is not None]
                if points:
                    places[item] = tuple(sum(c) / len(points) for c in zip(*points))
        unplaced = [item for item in items if places[item] is None]
        if unplaced:
            raise SystemExit(f'functional_patch: no place for {unplaced[:5]}')
        self.place = places


# ------------------------------------------------------------------------------
# Edit list and report
# ------------------------------------------------------------------------------

def net_word(net):
    if isinstance(net, tuple) and net[0] == 'eco':
        return f'eco {net[1]}'
    if isinstance(net, tuple) and net[0] == 'new':
        return f'flop {{{net[1][1]}}} {net[1][2]}'
    return f'old {{{net}}}'


def write_patch(patch, path):
    with open(path, 'w') as out:
        out.write('# functional_patch.py: edits for the layout, generated\n')
        for key, partner, old_name, new_name, old_net, new_net in patch.taken:
            out.write(f'rename {{{old_name}}} {{{new_name}}} {{{old_net}}} {{{new_net}}}\n')
        for driver, pin, net in patch.detached:
            out.write(f'detach {{{driver}}} {pin}\n')
        for key, new_name, master, connections, anchor in patch.flops:
            x, y = patch.place[f'flop:{key}']
            out.write(f'flop {{{key}}} {{{new_name}}} {int(x)} {int(y)}\n')
            for pin, net in sorted(connections.items()):
                out.write(f'flop_pin {{{key}}} {pin} {net_word(net)}\n')
        for name, master, connections, anchor, target in patch.new_cells:
            x, y = patch.place[name]
            out.write(f'cell {name} {master} {int(x)} {int(y)}\n')
            for pin, net in sorted(connections.items()):
                out.write(f'pin {name} {pin} {net_word(net)}\n')
        for instance, pin, net in patch.reconnects:
            out.write(f'reconnect {{{instance}}} {pin} {net_word(net)}\n')


def write_report(patch, path, width_note):
    registers_changed = [e for e in patch.synth_changed if e[0] == 'D']
    with open(path, 'w') as out:
        out.write('Register cones, release 1.0 against the patched RTL\n\n')
        rows = [('Registers in the patched netlist', len(registers(patch.new, patch.library))),
                ('Changed against the 1.0 synthesized netlist', len(registers_changed)),
                ('New against the 1.0 synthesized netlist', len(patch.added)),
                ('Endpoints changed against the 1.0 layout', len(patch.changed)),
                ('  of which equal in value, other support', len(patch.silent)),
                ('Nets of the patched cones without a match', len(patch.cone)),
                ('Change points', len(patch.points)),
                ('Endpoints corrected by change points', len(patch.changed) - len(patch.remaining)),
                ('Endpoints given their own cone', len(patch.remaining)),
                ('Gates copied from the patched netlist', len(patch.new_cells)),
                ('New flops', len(patch.flops)),
                ('Dropped registers taken over by new ones', len(patch.taken)),
                ('Layout gates left without loads', len(patch.swept))]
        for label, count in rows:
            out.write(f'{label:44s} {count:6d}\n')
        out.write(f'\n{width_note}\n\n')
        counts = {}
        for name, master, *_ in patch.new_cells:
            counts[master] = counts.get(master, 0) + 1
        out.write('Copied gates by cell\n')
        for master in sorted(counts):
            out.write(f'  {master:28s} {counts[master]:5d}\n')
        out.write('\nChange points (layout net, patched net, endpoints corrected, gates copied)\n')
        for (x, w, fixed), copied in zip(patch.points, patch.copied_for):
            out.write(f'  {w}  {x}  {fixed}  {copied}\n')
        out.write('\nEndpoints given their own cone (gates copied)\n')
        for end, copied in zip(patch.remaining, patch.copied_for[len(patch.points):]):
            out.write(f'  {end_name(end)}  {copied}\n')
        out.write('\nChanged registers (1.0 synthesized netlist)\n')
        for end in registers_changed:
            out.write(f'  {end[1]}\n')
        out.write('\nNew registers\n')
        for key in patch.added:
            out.write(f'  {key}\n')
        out.write('\nDropped registers taken over by new ones (layout cell, new name)\n')
        for key, partner, old_name, new_name, old_net, new_net in patch.taken:
            out.write(f'  {plain(old_name)}  {plain(new_name)}\n')
        out.write('\nNew flop cells\n')
        for key, new_name, *_ in patch.flops:
            out.write(f'  {new_name}\n')
        out.write('\nChanged endpoints (1.0 layout)\n')
        for end in patch.changed:
            out.write(f'  {end_name(end)}\n')
        out.write('\nSwept layout gates\n')
        for name in patch.swept:
            out.write(f'  {name}\n')


# ------------------------------------------------------------------------------
# Check of a patched layout
# ------------------------------------------------------------------------------

# The patched layout's netlist is simulated against the patched synthesized
# netlist on start values of another seed, endpoint by endpoint. Scan outputs
# and other differences that 1.0 had against its own synthesis are left out.
def check(library, old, new, final, seed):
    leaves = leaf_generator(seed) if isinstance(seed, str) else seed
    new_sim = Simulation(new, library, leaves)
    final_sim = Simulation(final, library, leaves)
    old_sim = Simulation(old, library, leaves)
    new_ends, final_ends, old_ends = endpoints(new, library), endpoints(final, library), endpoints(old, library)
    new_regs, final_regs = registers(new, library), registers(final, library)
    missing = sorted(set(new_regs) ^ set(final_regs))
    wrong, compared, skipped = [], 0, 0
    for end, net in sorted(new_ends.items()):
        if end not in final_ends:
            wrong.append((end, 'missing'))
            continue
        final_value = final_sim.value(final_ends[end])
        if end in old_ends and old_sim.value(old_ends[end]) != new_sim.value(net) and end[0] == 'port':
            skipped += 1
            continue
        if end[0] == 'port' and end[1].startswith('scan_out'):
            skipped += 1
            continue
        compared += 1
        if final_value != new_sim.value(net):
            wrong.append((end, f'{bin(final_value ^ new_sim.value(net)).count("1")} of {WIDTH} values differ'))
    return compared, skipped, missing, wrong


# ------------------------------------------------------------------------------
# Proof of the edited layout
# ------------------------------------------------------------------------------

# Values on rare states (a refused start meeting a flush, say) need not come
# up in any number of random values, so the edited layout is also proved equal
# to the patched netlist, endpoint by endpoint, by a combinational equivalence
# check with the leaves as common inputs.
def truth_rows(function, inputs):
    size = 1 << len(inputs)
    values = {}
    for position, pin in enumerate(inputs):
        values[pin] = sum(1 << m for m in range(size) if (m >> position) & 1)
    result = function(values) & ((1 << size) - 1)
    return [format(m, f'0{len(inputs)}b')[::-1] if inputs else '' for m in range(size) if (result >> m) & 1]


def write_blif(sim, leaves, ends, ends_of, path):
    names = {}

    def name(net):
        if net not in names:
            names[net] = f'n{len(names)}'
        return names[net]

    lines = ['.model compare', '.inputs ' + ' '.join(f'leaf{i}' for i in range(len(leaves))),
             '.outputs ' + ' '.join(f'end{i}' for i in range(len(ends)))]
    position = {leaf: i for i, leaf in enumerate(leaves)}
    for net, leaf in sim.leaf_of.items():
        if leaf[0] == 'cell' and leaf[2] == 'Q_N':
            lines += [f'.names leaf{position[(leaf[0], leaf[1], "Q")]} {name(net)}', '0 1']
        else:
            lines += [f'.names leaf{position[leaf]} {name(net)}', '1 1']
    for net, (cell_name, pin) in sim.driver.items():
        if net in sim.leaf_of or not sim.is_gate(cell_name):
            continue
        master = sim.netlist.cells[cell_name][0]
        inputs = [p for p, _ in sim.inputs(cell_name)]
        key = (master, pin)
        if key not in sim.functions:
            sim.functions[key] = compile_function(sim.library[master]['pins'][pin][1])
        unused = {p: 0 for p, (d, _) in sim.library[master]['pins'].items() if d == 'input'}
        rows = truth_rows(lambda v: sim.functions[key]({**unused, **v}), inputs)
        lines.append('.names ' + ' '.join([name(n) for _, n in sim.inputs(cell_name)] + [name(net)]))
        lines += [f'{row} 1' if inputs else '1' for row in rows]
    for i, end in enumerate(ends):
        net = ends_of[end]
        if net in sim.driver or net in sim.leaf_of:
            lines += [f'.names {name(net)} end{i}', '1 1']
        else:
            lines.append(f'.names end{i}')
    lines.append('.end')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def prove(library, new, edited, folder, tool):
    """None once edited is proved equal to new, else the leaf values of a counterexample."""
    import os
    import subprocess
    os.makedirs(folder, exist_ok=True)
    zero = lambda key: 0
    new_sim, edited_sim = Simulation(new, library, zero), Simulation(edited, library, zero)
    new_ends, edited_ends = endpoints(new, library), endpoints(edited, library)
    ends = sorted(end for end in new_ends if end in edited_ends and not
                  (end[0] == 'port' and end[1].startswith('scan_out')))
    leaves = set(new_sim.leaf_of.values()) | set(edited_sim.leaf_of.values())
    leaves = sorted({(leaf[0], leaf[1], 'Q') if leaf[0] == 'cell' and leaf[2] == 'Q_N' else leaf for leaf in leaves})
    write_blif(new_sim, leaves, ends, new_ends, f'{folder}/patched.blif')
    write_blif(edited_sim, leaves, ends, edited_ends, f'{folder}/edited.blif')
    script = f'cec -n -T 600 -C 100000 {folder}/patched.blif {folder}/edited.blif'
    result = subprocess.run([tool, '-c', script], capture_output=True, text=True)
    with open(f'{folder}/compare.log', 'w') as out:
        out.write(''.join(line + '\n' for line in (result.stdout + result.stderr).splitlines()
                          if not line.startswith('INPUT:')))
    if 'Networks are equivalent' in result.stdout:
        return None
    if 'NOT EQUIVALENT' not in result.stdout:
        raise SystemExit(f'functional_patch: the equivalence check ended without a verdict, see {folder}/compare.log')

    # The counterexample is simulated in both netlists to find every endpoint
    # that it upsets; inputs that it leaves out are taken as 0.
    pattern = re.search(r'^Input pattern:(.*)$', result.stdout, re.M)
    if not pattern:
        raise SystemExit(f'functional_patch: no counterexample in {folder}/compare.log')
    values = {}
    for word in pattern.group(1).split():
        number, value = re.match(r'pi(\d+)=([01])', word).groups()
        values[leaves[int(number)]] = MASK if value == '1' else 0
    pick = lambda key: values.get(key, 0)
    new_sim, edited_sim = Simulation(new, library, pick), Simulation(edited, library, pick)
    wrong = [end for end in ends if new_sim.value(new_ends[end]) != edited_sim.value(edited_ends[end])]
    if not wrong:
        raise SystemExit(f'functional_patch: the counterexample in {folder} upsets no endpoint in simulation')
    return {key: 1 if value else 0 for key, value in values.items()}


# Every match and every endpoint of the edited layout is simulated again on
# start values of another seed, or on a counterexample. A match that fails
# there was chance and is barred. An endpoint that fails with no such match
# closes its group (unit and first index, the lane in the aligner) to change
# points, since one wrong change point was seen to be followed by others in
# turn; the group's endpoints then get their own cones.
def verify(patch, edited, seed):
    leaves = leaf_generator(seed) if isinstance(seed, str) else seed
    new_sim = Simulation(patch.new, patch.library, leaves)
    edited_sim = Simulation(edited, patch.library, leaves)
    bad = set()
    for net, found, inverted in patch.match_log:
        value = edited_sim.value(found)
        if (~value & MASK if inverted else value) != new_sim.value(net):
            bad.add((net, found, inverted))
    compared, skipped, missing, wrong = check(patch.library, patch.old, patch.new, edited, leaves)
    return bad, wrong


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--old', required=True, help='release-1.0 synthesized netlist')
    parser.add_argument('--new', required=True, help='patched synthesized netlist')
    parser.add_argument('--layout', help='connectivity dumped from the start layout')
    parser.add_argument('--patch', help='edit list for the layout script')
    parser.add_argument('--report')
    parser.add_argument('--check', help='netlist of a patched layout to simulate against --new')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--work', default='functional_patch.work', help='folder for the equivalence check')
    parser.add_argument('--abc', default='yosys-abc', help='ABC, for the equivalence check')
    parser.add_argument('--prove', action='store_true', help='with --check, also prove the netlists equal')
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(liberty_cells(path))
    old = read_verilog(args.old)
    new = read_verilog(args.new)

    if args.check:
        final = read_verilog(args.check)
        compared, skipped, missing, wrong = check(library, old, new, final, args.seed)
        print(f'functional_patch check: {compared} endpoints compared on {WIDTH} values of seed {args.seed}, '
              f'{skipped} scan outputs left out')
        for register in missing:
            print(f'  register only in one netlist: {register}')
        for end, text in wrong[:40]:
            print(f'  differs: {end_name(end)} ({text})')
        if missing or wrong:
            print(f'functional_patch check: FAIL, {len(wrong)} endpoints differ, {len(missing)} registers unmatched')
            return 1
        if args.prove:
            counterexample = prove(library, new, final, args.work, args.abc)
            if counterexample is not None:
                print(f'functional_patch check: FAIL, not equal to the patched netlist, see {args.work}/compare.log')
                return 1
            print('functional_patch check: proved equal to the patched netlist, endpoint by endpoint')
        print('functional_patch check: PASS')
        return 0

    if not (args.layout and args.patch and args.report):
        parser.error('--layout, --patch and --report are needed unless --check is given')
    layout = read_layout(args.layout)
    taken = take_over(library, old, new, layout)
    banned_matches, forced, closed_units = set(), set(), set()
    for attempt in range(ATTEMPTS):
        patch = Patch(library, old, new, layout, args.seed, banned_matches, forced, closed_units)
        patch.changed_endpoints()
        patch.unmatched()
        patch.change_points()
        patch.build()
        patch.sweep()

        # The edited netlist must be free of loops and equal to the patched
        # netlist on the search's own values, then on those of another seed,
        # and at last be proved equal.
        edited = patch.patched()
        loop = find_loop(Simulation(edited, library, leaf_generator(args.seed)))
        if loop:
            raise SystemExit(f'functional_patch: the patch closes a loop through {loop}')
        compared, skipped, missing, wrong = check(library, old, new, edited, patch.leaves)
        if missing or wrong:
            raise SystemExit(f'functional_patch: the edited layout differs from the patched netlist '
                             f'at {len(wrong)} endpoints')
        bad, wrong = set(), []
        for trial in range(TRIALS):
            found = verify(patch, edited, f'{args.seed}:verify:{attempt}:{trial}')
            bad |= found[0]
            wrong += [end for end, _ in found[1]]
        proved = False
        if not wrong and not bad:
            counterexample = prove(library, new, edited, args.work, args.abc)
            proved = counterexample is None
            if not proved:
                found = verify(patch, edited, lambda key: MASK if counterexample.get(key) else 0)
                bad, wrong = found[0], [end for end, _ in found[1]]
        print(f'functional_patch: attempt {attempt + 1}, {len(patch.new_cells)} gates to copy, '
              f'{len(bad)} matches failed, {len(wrong)} endpoints wrong, '
              f'{"proved equal" if proved else "not proved"}')
        if proved:
            break
        if not bad and not wrong:
            raise SystemExit('functional_patch: the proof failed with no match or endpoint to blame')
        banned_matches |= bad
        if not bad:
            for end in wrong:
                unit = group_of(end)
                if unit in closed_units:
                    forced.add(end)
                closed_units.add(unit)
    else:
        raise SystemExit(f'functional_patch: no patch was proved after {ATTEMPTS} attempts')
    patch.attempts = attempt + 1
    patch.taken = taken
    patch.barred = (len(banned_matches), len(forced), sorted(closed_units))

    patch.places()
    write_patch(patch, args.patch)
    note = (f'Signatures over {WIDTH} start values, seed {args.seed}; changed endpoints differ in '
            f'{patch.differ_vectors} of them.\n{patch.candidate_count} change-point pairs were tried. '
            f'Search {patch.attempts} was proved equal to the patched netlist, after {patch.barred[0]} '
            f'matches had failed\non new values or a counterexample.\n'
            f'Groups whose change points failed, and which take none: {", ".join(patch.barred[2]) or "none"}.\n'
            f'Endpoints given their own cone, reading nothing behind a change point: {patch.barred[1]}.')
    write_report(patch, args.report, note)
    print(f'functional_patch: {len(patch.changed)} endpoints changed, {len(patch.points)} change points, '
          f'{len(patch.remaining)} endpoints with their own cone, {len(patch.new_cells)} gates to copy, '
          f'{len(patch.swept)} to sweep')


if __name__ == '__main__':
    sys.exit(main())
