#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# functional_patch.py  Changed register cones between two netlists
# ------------------------------------------------------------------------------
"""Changed register cones between two netlists, as edits for the layout."""

import argparse
import random
import re
import sys

WIDTH = 16384
BLOCK = 1024
MASK = (1 << WIDTH) - 1

# A layout net stands in for a new net only where both values appear often
# enough that equal signatures are not chance. Rarer nets are copied.
MINORITY = 96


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
    statements = re.split(r';', text)
    widths = {}
    for statement in statements:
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
        instance = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', words, re.S)
        if instance and instance.group(1) not in ('module', 'wire'):
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', instance.group(3)):
                if net.strip():
                    pins[pin] = plain(net)
            netlist.cells[plain(instance.group(2))] = (instance.group(1), pins)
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
# Simulation
# ------------------------------------------------------------------------------

# Every net of each netlist is simulated on the same random values of the
# leaves (register and macro outputs, input ports), which keep their names
# through synthesis and layout. Values come in blocks of different bias, so
# that wide AND and OR terms are reached now and then.

class Simulation:
    def __init__(self, netlist, library, leaf_values):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.leaf_of = {}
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
        self.functions = {}
        self.supports = {}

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
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            inputs = [pins[p] for p, (d, _) in cell['pins'].items() if d == 'input' and p in pins]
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
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            inputs = [p for p, (d, _) in cell['pins'].items() if d == 'input' and p in pins]
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit('functional_patch: combinational loop')
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell['pins'][pin][1])
            arguments = {p: self.values[pins[p]] for p in inputs}
            for p, (d, _) in cell['pins'].items():
                if d == 'input' and p not in pins:
                    arguments[p] = 0
            self.values[current] = self.functions[key](arguments)
            stack.pop()
        return self.values[net]


def leaf_generator(seed):
    cache = {}
    biases = [1, 1, 2, -2, 4, -4, 1, 3, -3]

    def bits(generator, bias):
        if bias == 1:
            return generator.getrandbits(BLOCK)
        value = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            value = value & generator.getrandbits(BLOCK) if bias > 0 else value | generator.getrandbits(BLOCK)
        return value

    def values(key):
        if key not in cache:
            generator = random.Random(f'{seed}:{key}')
            total = 0
            for block in range(WIDTH // BLOCK):
                bias = biases[(block + generator.randrange(len(biases))) % len(biases)] if block else 1
                total |= bits(generator, bias) << (block * BLOCK)
            cache[key] = total & MASK
        return cache[key]
    return values


def registers(netlist, library):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell['sequential'] and 'D' in pins and not master.startswith('sg13g2_dll'):
            found[register_key(name)] = name
    return found


def minority(value):
    ones = bin(value).count('1')
    return min(ones, WIDTH - ones)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--old', required=True, help='release-1.0 synthesized netlist')
    parser.add_argument('--new', required=True, help='patched synthesized netlist')
    parser.add_argument('--layout', required=True, help='connectivity dumped from the routed layout')
    parser.add_argument('--patch', required=True, help='edit list for the layout script')
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', default='1')
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(liberty_cells(path))
    leaves = leaf_generator(args.seed)
    old = read_verilog(args.old)
    new = read_verilog(args.new)
    layout = read_layout(args.layout)
    old_sim = Simulation(old, library, leaves)
    new_sim = Simulation(new, library, leaves)
    layout_sim = Simulation(layout, library, leaves)

    old_registers = registers(old, library)
    new_registers = registers(new, library)
    layout_registers = registers(layout, library)

    # A register or net is taken as unchanged only where both its values and
    # the leaves that it depends on agree, since a change that acts only in a
    # rare state (a frame start, say) may never show in random values.
    leaf_index = {}

    # Changed and new registers, against the synthesized netlist of 1.0 and
    # against the layout, whose repair may have restructured gates
    def changed_against(reference_sim, reference_registers):
        changed, added = [], []
        for key, name in sorted(new_registers.items()):
            if key not in reference_registers:
                added.append(key)
                continue
            new_net = new.cells[name][1]['D']
            old_net = reference_sim.netlist.cells[reference_registers[key]][1]['D']
            if new_sim.value(new_net) != reference_sim.value(old_net) or \
                    new_sim.support(new_net, leaf_index) != reference_sim.support(old_net, leaf_index):
                changed.append(key)
        removed = sorted(set(reference_registers) - set(new_registers))
        return changed, added, removed

    synth_changed, synth_added, synth_removed = changed_against(old_sim, old_registers)
    changed, added, removed = changed_against(layout_sim, layout_registers)
    if removed:
        raise SystemExit(f'functional_patch: registers missing from the new netlist: {removed[:5]}')

    # Layout nets by their values; a leaf maps by name
    by_value = {}
    for net in sorted(set(layout_sim.driver) | set(layout_sim.leaf_of)):
        driver = layout_sim.driver.get(net)
        if driver:
            master = layout.cells[driver[0]][0]
            cell = library[master]
            if cell['sequential'] and net not in layout_sim.leaf_of:
                continue
        key = (layout_sim.value(net), layout_sim.support(net, leaf_index))
        by_value.setdefault(key, []).append(net)
    leaf_nets = {leaf: net for net, leaf in layout_sim.leaf_of.items()}

    # Cones of the changed registers, copied from the new netlist
    new_cells = []        # (name, master, {pin: net}, anchor register)
    mapped = {}
    counter = [0]

    def unit_of(instance):
        match = re.match(r'(g_lane\[(\d+)\]\.u_(\w+)|u_(\w+))', instance)
        if not match:
            return 'top'
        return f'lane{match.group(2)}_{match.group(3)}' if match.group(2) else match.group(4)

    def nearest(candidates, anchor):
        if anchor is None or len(candidates) == 1:
            return candidates[0]
        ax, ay = layout.places[anchor]

        def distance(net):
            driver = layout_sim.driver.get(net)
            if not driver:
                return 0
            x, y = layout.places[driver[0]]
            return abs(x - ax) + abs(y - ay)
        return min(candidates, key=distance)

    def resolve(net, anchor):
        if net in mapped:
            return mapped[net]
        leaf = new_sim.leaf_of.get(net)
        if leaf is not None:
            if leaf in leaf_nets:
                mapped[net] = leaf_nets[leaf]
            elif leaf[0] == 'cell' and leaf[1] in added:
                mapped[net] = ('new', leaf)
            else:
                raise SystemExit(f'functional_patch: leaf {leaf} not in the layout')
            return mapped[net]
        value = new_sim.value(net)
        driver = new_sim.driver.get(net)
        master = new.cells[driver[0]][0] if driver else None
        constant = value in (0, MASK)
        tie = master in ('sg13g2_tiehi', 'sg13g2_tielo')
        key = (value, new_sim.support(net, leaf_index))
        if key in by_value and (minority(value) >= MINORITY or (constant and tie)):
            mapped[net] = nearest(by_value[key], anchor)
            return mapped[net]
        if driver is None:
            raise SystemExit(f'functional_patch: undriven net {net} in the new netlist')
        name, pin = driver
        master, pins = new.cells[name]
        counter[0] += 1
        copy = f'eco_{unit_of(name)}_{counter[0]}'
        output = f'{copy}_{pin}'
        mapped[net] = ('eco', output)
        connections = {}
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                connections[pin] = ('eco', output)
            else:
                connections[other_pin] = resolve(other_net, anchor)
        new_cells.append((copy, master, connections, anchor))
        return mapped[net]

    reconnects = []
    for key in changed:
        anchor = layout_registers[key]
        new_name = new_registers[key]
        reconnects.append((anchor, resolve(new.cells[new_name][1]['D'], anchor)))

    flops = []
    for key in added:
        new_name = new_registers[key]
        master, pins = new.cells[new_name]
        neighbours = [layout_registers[k] for k in layout_registers if k.rsplit('/', 1)[0] == key.rsplit('/', 1)[0]]
        anchor = neighbours[0] if neighbours else None
        connections = {}
        for pin, net in pins.items():
            if pin in ('Q', 'Q_N'):
                connections[pin] = ('new', ('cell', key, pin))
            elif pin != 'CLK':
                connections[pin] = resolve(net, anchor)
        flops.append((key, new_name, master, connections, anchor))

    # Gates of the layout that the new cones leave without loads, as the
    # layout script will sweep them, for the goals on the size of the change
    load_count = {}
    for net, loads in layout_sim.loads.items():
        load_count[net] = sum(1 for name, _ in loads if layout.cells[name][0] != 'sg13g2_antennanp')
    for port, (direction, net) in layout.ports.items():
        if direction == 'OUTPUT':
            load_count[net] = load_count.get(net, 0) + 1
    used = set()
    for name, master, connections, anchor in new_cells:
        used.update(n for n in connections.values() if isinstance(n, str))
    for key, new_name, master, connections, anchor in flops:
        used.update(n for n in connections.values() if isinstance(n, str))
    for net in used:
        load_count[net] = load_count.get(net, 0) + 1
    swept = []
    worklist = [layout.cells[register][1]['D'] for register, _ in reconnects]
    for net in worklist:
        load_count[net] -= 1
    while worklist:
        net = worklist.pop()
        if load_count.get(net, 0) > 0 or net not in layout_sim.driver:
            continue
        driver = layout_sim.driver[net][0]
        master, pins = layout.cells[driver]
        if library[master]['sequential'] or master.startswith('RM_') or driver in swept:
            continue
        swept.append(driver)
        for pin, other in pins.items():
            if library[master]['pins'].get(pin, ('input',))[0] == 'input':
                load_count[other] -= 1
                worklist.append(other)

    # ------------------------------------------------------------------------------
    # Places beside the cones
    # ------------------------------------------------------------------------------

    # Each new cell goes to the mean place of the cells that it connects to,
    # the drivers of the layout nets that it reads and the registers that it
    # feeds, found by repeated averaging where new cells feed each other.
    def driver_place(net):
        driver = layout_sim.driver.get(net)
        return layout.places[driver[0]] if driver else None

    fixed_points = {}
    links = {}
    items = [name for name, _, _, _ in new_cells] + [f'flop:{key}' for key, *_ in flops]
    driven_by = {}
    for name, master, connections, anchor in new_cells:
        for pin, net in connections.items():
            if isinstance(net, tuple) and net[0] == 'eco' and net[1].startswith(name + '_'):
                driven_by[net] = name
    for key, *_ in flops:
        driven_by[('new', ('cell', key, 'Q'))] = f'flop:{key}'
        driven_by[('new', ('cell', key, 'Q_N'))] = f'flop:{key}'

    def connect(item, net, output):
        if isinstance(net, tuple):
            other = driven_by.get(net)
            if other and other != item:
                links.setdefault(item, []).append(other)
                links.setdefault(other, []).append(item)
        elif not output:
            point = driver_place(net)
            if point:
                fixed_points.setdefault(item, []).append(point)

    for name, master, connections, anchor in new_cells:
        for pin, net in connections.items():
            connect(name, net, library[master]['pins'][pin][0] == 'output')
    for key, new_name, master, connections, anchor in flops:
        for pin, net in connections.items():
            if pin not in ('Q', 'Q_N', 'RESET_B'):
                connect(f'flop:{key}', net, False)
    for register, net in reconnects:
        other = driven_by.get(net)
        if other:
            fixed_points.setdefault(other, []).append(layout.places[register])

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

    # ------------------------------------------------------------------------------
    # Edit list and report
    # ------------------------------------------------------------------------------

    def net_word(net):
        if isinstance(net, tuple) and net[0] == 'eco':
            return f'eco {net[1]}'
        if isinstance(net, tuple) and net[0] == 'new':
            return f'flop {{{net[1][1]}}} {net[1][2]}'
        return f'old {{{net}}}'

    with open(args.patch, 'w') as out:
        out.write('# functional_patch.py: edits for the layout, generated\n')
        for key, new_name, master, connections, anchor in flops:
            x, y = places[f'flop:{key}']
            out.write(f'flop {{{key}}} {{{new_name}}} {int(x)} {int(y)}\n')
            for pin, net in sorted(connections.items()):
                out.write(f'flop_pin {{{key}}} {pin} {net_word(net)}\n')
        for name, master, connections, anchor in new_cells:
            x, y = places[name]
            out.write(f'cell {name} {master} {int(x)} {int(y)}\n')
            for pin, net in sorted(connections.items()):
                out.write(f'pin {name} {pin} {net_word(net)}\n')
        for register, net in reconnects:
            out.write(f'reconnect {{{register}}} D {net_word(net)}\n')

    with open(args.report, 'w') as out:
        out.write('Register cones, release 1.0 against the patched RTL\n\n')
        out.write(f'{"Registers in the patched netlist":44s} {len(new_registers):6d}\n')
        out.write(f'{"Changed against the 1.0 synthesized netlist":44s} {len(synth_changed):6d}\n')
        out.write(f'{"New against the 1.0 synthesized netlist":44s} {len(synth_added):6d}\n')
        out.write(f'{"Changed against the 1.0 layout":44s} {len(changed):6d}\n')
        out.write(f'{"Gates copied from the patched netlist":44s} {len(new_cells):6d}\n')
        out.write(f'{"New flops":44s} {len(flops):6d}\n')
        out.write(f'{"Layout gates left without loads":44s} {len(swept):6d}\n\n')
        counts = {}
        for name, master, _, _ in new_cells:
            counts[master] = counts.get(master, 0) + 1
        out.write('Copied gates by cell\n')
        for master in sorted(counts):
            out.write(f'  {master:28s} {counts[master]:5d}\n')
        out.write('\nChanged registers (1.0 synthesized netlist)\n')
        for key in synth_changed:
            out.write(f'  {key}\n')
        out.write('\nNew registers\n')
        for key in synth_added:
            out.write(f'  {key}\n')
        out.write('\nNew flop cells\n')
        for key, new_name, *_ in flops:
            out.write(f'  {new_name}\n')
        out.write('\nChanged registers (1.0 layout)\n')
        for key in changed:
            out.write(f'  {key}\n')
    print(f'functional_patch: {len(synth_changed)} registers changed and {len(synth_added)} new against 1.0 synthesis, '
          f'{len(changed)} changed against the layout, {len(new_cells)} gates to copy')


if __name__ == '__main__':
    sys.exit(main())
