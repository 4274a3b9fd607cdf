#!/usr/bin/env python3
"""Finds the changed fan-in cones between two synthesized netlists of the same RTL top."""
import argparse
import hashlib
import gzip
import json
import random
import os
import re
import subprocess
import sys
import tempfile

# NETLIST READING
CELL_RE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(\s*$')
PIN_RE = re.compile(r'^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$')


def read_directions(lefs):
    directions = {}
    macro = None
    pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                    directions[macro].setdefault(pin.split('[')[0], words[1].rstrip(';'))
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# CELL FUNCTIONS
# Each output's Liberty function, turned into an expression on integers whose bits are the
# random patterns.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(libs):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b([01])\b', lambda m: 'MASK' if m.group(1) == '1' else '0', expression)
                    pins = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)) - {'MASK'})
                    code = compile(expression, f'{cell}.{pin}', 'eval')
                    functions.setdefault(cell, {})[pin] = (pins, code)
    return functions


def truth_table(function):
    """The minterms of a cell output, as rows of a BLIF cover."""
    pins, code = function
    rows = []
    for minterm in range(1 << len(pins)):
        scope = {pin: (minterm >> index) & 1 for index, pin in enumerate(pins)}
        scope['MASK'] = 1
        if eval(code, {}, scope) & 1:
            rows.append(''.join(str((minterm >> index) & 1) for index in range(len(pins))))
    return pins, rows


# EXACT CHECKS
# Two cones differ where a SAT solver finds leaf values that tell them apart. Leaves are
# shared by what they are (a register's output, a port, a macro pin or a constant), and new
# registers are free inputs.
def leaf_name(anchor):
    return 'leaf_' + hashlib.sha1(repr(anchor).encode()).hexdigest()[:16]


def cone_blif(design, net, prefix, functions, lines, inputs, done):
    stack = [net]
    while stack:
        current = stack.pop()
        name = prefix + hashlib.sha1(current.encode()).hexdigest()[:16]
        if name in done:
            continue
        done.add(name)
        anchor = design.leaf(current)
        if anchor is not None:
            if anchor[0] == 'const':
                lines.append(f'.names {name}\n' + ('1\n' if anchor[1] == '1' else ''))
            else:
                inputs.add(leaf_name(anchor))
                lines.append(f'.names {leaf_name(anchor)} {name}\n1 1\n')
            continue
        cell, out_pin, _, _ = design.driver[current]
        master, pins = design.cells[cell]
        table_pins, rows = truth_table(functions[master][out_pin])
        nets = [pins[pin][0] for pin in table_pins]
        names = ' '.join(prefix + hashlib.sha1(n.encode()).hexdigest()[:16] for n in nets)
        lines.append(f'.names {names} {name}\n' + ''.join(f'{row} 1\n' for row in rows))
        stack.extend(nets)
    return prefix + hashlib.sha1(net.encode()).hexdigest()[:16]


def cones_differ(first, first_net, second, second_net, functions):
    lines = []
    inputs = set()
    done = set()
    a = cone_blif(first, first_net, 'a_', functions, lines, inputs, done)
    b = cone_blif(second, second_net, 'b_', functions, lines, inputs, done)
    text = '.model miter\n.inputs ' + (' '.join(sorted(inputs)) or 'unused') + '\n.outputs differ\n'
    text += ''.join(lines) + f'.names {a} {b} differ\n10 1\n01 1\n.end\n'
    with tempfile.NamedTemporaryFile('w', suffix='.blif', delete=False) as blif:
        blif.write(text)
    try:
        result = subprocess.run(['yosys-abc', '-c', f'read_blif {blif.name}; strash; sat'],
                                capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(blif.name)
    if 'UNSATISFIABLE' in result.stdout:
        return False
    if 'SATISFIABLE' in result.stdout:
        return True
    sys.exit(f'cones: the SAT check of {first_net} and {second_net} gave no answer:\n{result.stdout[-500:]}')


def leaf_value(anchor):
    if anchor[0] == 'const':
        return MASK if anchor[1] == '1' else 0
    seed = hashlib.sha256(repr(anchor).encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


def split_bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [bit.strip() for bit in text[1:-1].split(',')]
    return [text]


def read_netlist(path):
    """Cells as name -> (master, {pin: [nets]}), ports as name -> direction."""
    cells = {}
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z0-9_]+)\s*;', text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f'{name}[{bit}]'] = direction
    body = text.split(');', 1)[1]
    for statement in body.split(';'):
        lines = statement.strip().split('\n')
        if not lines or not lines[0].strip() or lines[0].strip().startswith(('input', 'output', 'wire', 'endmodule', 'module', '/*')):
            if lines and lines[0].strip().startswith('assign'):
                sys.exit(f'cones: assign statements are not handled: {lines[0].strip()}')
            continue
        head = lines[0].strip()
        match = re.match(r'^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|\S+)\s*\(\s*(.*)$', head)
        if not match:
            continue
        master, name, rest = match.groups()
        name = name.lstrip('\\')
        pins = {}
        joined = rest + ' ' + ' '.join(line.strip() for line in lines[1:])
        for pin, value in re.findall(r'\.([A-Za-z0-9_]+)\(((?:\{[^}]*\})|[^()]*)\)', joined):
            pins[pin] = [normal_net(bit) for bit in split_bits(value)]
        cells[name] = (master, pins)
    return cells, ports


def normal_net(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:]
    return net.strip()


# REGISTER NAMES
# Synthesis appends the kind of flop to a register's name, which a change of its reset or
# enable alters, so registers are matched on the name before it.
def register_key(name):
    return name.split('$_', 1)[0]


def family(master):
    base = re.sub(r'_ASAP7_75t_[RLS]+$', '', master)
    return re.sub(r'x[0-9p]+f?$', '', base)


class Design:
    def __init__(self, path, directions):
        self.cells, self.ports = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            pin_dirs = directions.get(master)
            if pin_dirs is None:
                sys.exit(f'cones: no LEF for master {master}')
            for pin, nets in pins.items():
                direction = pin_dirs.get(pin)
                if direction is None:
                    sys.exit(f'cones: {master} has no pin {pin}')
                for index, net in enumerate(nets):
                    key = (name, pin, index, len(nets))
                    if direction == 'OUTPUT':
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        self.sig_cache = {}

    def is_sequential(self, master):
        fam = family(master)
        return fam.startswith(('DFF', 'SDF', 'ICG', 'DLL', 'DHL')) or master.startswith('fake')

    def leaf(self, net):
        """A net's anchor if it leaves the combinational cone, else None."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ('const', net[-1])
        if self.ports.get(net) == 'input':
            return ('port', net)
        driver = self.driver.get(net)
        if driver is None:
            return ('undriven', net)
        name, pin, index, width = driver
        master = self.cells[name][0]
        if self.is_sequential(master):
            if master.startswith('fake'):
                return ('macro', name, pin, index, width)
            return ('register', register_key(name), pin)
        if family(master) in ('TIEHI', 'TIELO'):
            return ('const', '1' if family(master) == 'TIEHI' else '0')
        return None

    def value(self, net, functions, forced=None, level=None):
        """The net's patterns, with the registers in forced held at level (0 or MASK)."""
        stack = [net]
        cache = self.sig_cache.setdefault(level, {})
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            anchor = self.leaf(current)
            if anchor is not None:
                if level is not None and anchor[0] == 'register' and anchor[1] in forced:
                    cache[current] = level
                else:
                    cache[current] = leaf_value(anchor)
                stack.pop()
                continue
            name, out_pin, _, _ = self.driver[current]
            master, pins = self.cells[name]
            function = functions.get(master, {}).get(out_pin)
            if function is None:
                sys.exit(f'cones: no Liberty function for {master} {out_pin}')
            inputs, code = function
            missing = [pins[pin][0] for pin in inputs if pins[pin][0] not in cache]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: cache[pins[pin][0]] for pin in inputs}
            scope['MASK'] = MASK
            cache[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return cache[net]

    def sinks(self):
        """Every input pin that ends a cone: registers, clock gates, macros and output ports."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_sequential(master):
                continue
            for pin, nets in pins.items():
                if self.directions[master][pin] == 'OUTPUT' or pin in ('CLK', 'clk'):
                    continue
                key_name = name if master.startswith('fake') or family(master).startswith('ICG') else register_key(name)
                for index, net in enumerate(nets):
                    result[(key_name, pin, index)] = (name, net)
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('port', port, 0)] = ('port', port)
        return result


# LAYOUT NETS
# The layout's nets that still carry a net of the old netlist, with the instance and pin that
# drive them, as written by the dump step.
def read_layout(path):
    nets = {}
    instances = {}
    with open(path) as dump:
        for line in dump:
            words = line.replace('\\[', '[').replace('\\]', ']').split()
            if words[0] == 'net' and len(words) == 4:
                nets[words[1]] = (words[2], words[3])
            elif words[0] == 'inst':
                instances[words[1]] = words[2]
    return nets, instances


def tcl_word(text):
    if not text or any(c in text for c in '{}\\ '):
        sys.exit(f'cones: name {text!r} does not fit a Tcl list')
    return '{' + text + '}'


def tcl_ref(ref):
    for kind, fields in (('new', ['new']), ('net', ['net']), ('instance', ['instance', 'pin']),
                         ('port', ['port']), ('const', ['const']), ('new_register', ['new_register', 'pin']),
                         ('clock', ['clock'])):
        if kind in ref:
            return '{' + ' '.join([kind] + [tcl_word(str(ref[field])) for field in fields]) + '}'
    sys.exit(f'cones: unknown reference {ref}')


def write_tcl_plan(path, connections, cells, registers, layout_instances):
    with open(path, 'w') as plan:
        plan.write('# Written by eco/cones.py: the changed cones as edits of the layout.\n')
        plan.write('set eco_cells {\n')
        for cell in cells:
            pins = ' '.join(f'{tcl_word(pin)} {tcl_ref(ref)}' for pin, ref in sorted(cell['pins'].items()))
            plan.write(f"  {{{tcl_word(cell['name'])} {tcl_word(cell['master'])} {{{pins}}}}}\n")
        plan.write('}\nset eco_registers {\n')
        for cell in registers:
            pins = ' '.join(f'{tcl_word(pin)} {tcl_ref(ref)}' for pin, ref in sorted(cell['pins'].items()))
            plan.write(f"  {{{tcl_word(cell['name'])} {tcl_word(cell['master'])} {{{pins}}}}}\n")
        plan.write('}\nset eco_connect {\n')
        for connection in connections:
            if 'port' in connection:
                plan.write(f"  {{port {tcl_word(connection['port'])} {tcl_ref(connection['net'])}}}\n")
            else:
                plan.write(f"  {{{tcl_word(connection['instance'])} {tcl_word(connection['pin'])} "
                           f"{tcl_ref(connection['net'])}}}\n")
        plan.write('}\n')


def lef_pin(pin, index, width):
    return pin if width == 1 else f'{pin}[{width - 1 - index}]'


def make_plan(old, new, layout_nets, layout_instances, directions, functions, inserted_ports):
    """The changed sinks and the cells to copy, as references to the old design's nets."""
    if set(old.ports) != set(new.ports):
        sys.exit('cones: the ports differ between the netlists')

    # OLD NETS BY FUNCTION
    # A net of the new cone that gives the same patterns as a net of the old netlist, and that
    # a SAT check then finds equal to it, is taken from the layout, where that net still has
    # its old name and driver. Nets that are nearly constant over the patterns are copied.
    old_by_value = {}
    least = PATTERNS // 50
    for net, (name, pin, index, width) in old.driver.items():
        if old.leaf(net) is not None:
            continue
        layout = layout_nets.get(net)
        if layout is None or layout != (name, pin):
            continue
        value = old.value(net, functions)
        if least <= bin(value).count('1') <= PATTERNS - least:
            old_by_value.setdefault(value, net)

    # REGISTERS
    old_registers = {register_key(name): name for name, (master, _) in old.cells.items()
                     if old.is_sequential(master) and not master.startswith('fake') and not family(master).startswith('ICG')}
    new_registers = {register_key(name): name for name, (master, _) in new.cells.items()
                     if new.is_sequential(master) and not master.startswith('fake') and not family(master).startswith('ICG')}
    removed_registers = sorted(set(old_registers) - set(new_registers))
    added_registers = sorted(set(new_registers) - set(old_registers))
    for key in old_registers:
        if key in new_registers and old_registers[key] not in layout_instances:
            sys.exit(f'cones: register {old_registers[key]} is not in the layout')

    # CHANGED SINKS
    # A sink changes where its patterns differ, and, since a rare condition may hide from the
    # patterns, wherever a new register reaches it. The rest is taken as unchanged, which the
    # equivalence check of the final layout against the new netlist proves.
    reached = set()
    stack = [nets[0] for key in added_registers
             for pin, nets in new.cells[new_registers[key]][1].items() if directions[new.cells[new_registers[key]][0]][pin] == 'OUTPUT']
    seen = set(stack)
    while stack:
        net = stack.pop()
        for name, pin, index, _ in new.loads.get(net, []):
            master, pins = new.cells[name]
            if new.is_sequential(master):
                reached.add((name, pin, index))
                continue
            for out_pin, outs in pins.items():
                if directions[master][out_pin] == 'OUTPUT' and outs[0] not in seen:
                    seen.add(outs[0])
                    stack.append(outs[0])
        if new.ports.get(net) == 'output':
            reached.add(('port', net))
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    checks = {'sinks': 0, 'nets': 0, 'refused': 0}
    def inserted(key):
        return key[0] == 'port' and any(key[1] == pattern or pattern.endswith('*') and key[1].startswith(pattern[:-1])
                                        for pattern in inserted_ports)

    for key, (name, net) in sorted(new_sinks.items()):
        if inserted(key):
            continue
        if key not in old_sinks:
            if register_key(name) in added_registers:
                changed.append((key, name, net))
                continue
            sys.exit(f'cones: new sink {key} of {name} has no counterpart')
        old_name, old_net = old_sinks[key]
        if (name, key[1], key[2]) in reached or (key[0] == 'port' and ('port', key[1]) in reached):
            checks['sinks'] += 1
            if cones_differ(old, old_net, new, net, functions):
                changed.append((key, old_name, net))
        elif old.value(old_net, functions) != new.value(net, functions):
            changed.append((key, old_name, net))

    # COPY PLAN
    counter = {'cell': 0, 'net': 0}
    net_refs = {}
    cells = []

    def fresh(kind):
        counter[kind] += 1
        return f'eco_{kind}_{counter[kind]}'

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        anchor = new.leaf(net)
        if anchor is not None:
            if anchor[0] == 'const':
                ref = {'const': anchor[1]}
            elif anchor[0] == 'port':
                ref = {'port': anchor[1]}
            elif anchor[0] == 'register':
                if anchor[1] in old_registers:
                    ref = {'instance': old_registers[anchor[1]], 'pin': anchor[2]}
                else:
                    ref = {'new_register': anchor[1], 'pin': anchor[2]}
            elif anchor[0] == 'macro':
                ref = {'instance': anchor[1], 'pin': lef_pin(anchor[2], anchor[3], anchor[4])}
            else:
                sys.exit(f'cones: net {net} of the new netlist has no driver')
            net_refs[net] = ref
            return ref
        value = new.value(net, functions)
        if value in old_by_value:
            checks['nets'] += 1
            if not cones_differ(old, old_by_value[value], new, net, functions):
                ref = {'net': old_by_value[value]}
                net_refs[net] = ref
                return ref
            checks['refused'] += 1
        ref = {'new': fresh('net')}
        net_refs[net] = ref
        name, out_pin, _, _ = new.driver[net]
        master, pins = new.cells[name]
        cell = {'name': fresh('cell'), 'master': master, 'from': name, 'pins': {}}
        cells.append(cell)
        cell['pins'][out_pin] = ref
        for pin, nets in sorted(pins.items()):
            if directions[master][pin] != 'OUTPUT':
                cell['pins'][pin] = reference(nets[0])
        return ref

    connections = []
    for key, name, net in changed:
        if key[0] == 'port':
            connections.append({'port': key[1], 'net': reference(net)})
            continue
        master = new.cells.get(name, old.cells.get(name))[0] if name in new.cells else old.cells[name][0]
        pin, index = key[1], key[2]
        width = len((new.cells[name] if name in new.cells else old.cells[name])[1][pin])
        connections.append({'instance': name, 'pin': lef_pin(pin, index, width), 'net': reference(net)})

    added = []
    for key in added_registers:
        name = new_registers[key]
        master, pins = new.cells[name]
        register = {'name': name, 'master': master, 'pins': {}}
        for pin, nets in pins.items():
            if directions[master][pin] == 'OUTPUT':
                register['pins'][pin] = reference(nets[0]) if False else {'drives': nets[0]}
            elif pin == 'CLK':
                anchor = new.driver.get(nets[0])
                register['pins'][pin] = {'clock': 'port' if anchor is None else anchor[0]}
        added.append(register)

    # A new register's output net is the one the copied cells already refer to.
    for register in added:
        for pin, ref in register['pins'].items():
            if 'drives' in ref:
                net = ref['drives']
                register['pins'][pin] = net_refs.get(net) or {'new': fresh('net')}
                net_refs[net] = register['pins'][pin]

    report = []
    plan = {'disconnect': [c for c in connections if 'instance' in c and c['instance'] in layout_instances],
            'connect': connections, 'cells': cells, 'registers': added,
            'removed_registers': [old_registers[key] for key in removed_registers]}
    report.append(f'cones: {len(old.cells)} cells in the old netlist, {len(new.cells)} in the new\n')
    report.append(f'cones: {len(changed)} sinks with a changed cone, {len(added_registers)} registers added, '
                 f'{len(removed_registers)} removed\n')
    report.append(f"cones: {checks['sinks']} sinks reached by new registers and {checks['nets']} net matches "
                 f"checked by SAT, {checks['refused']} matches refused\n")
    report.append(f'cones: {len(cells)} cells to copy, '
                 f'{sum(1 for r in net_refs.values() if "net" in r)} old nets taken from the layout\n')
    for key, name, net in changed:
        report.append(f'sink {name} {key[1]}[{key[2]}]\n')
    for name in added_registers:
        report.append(f'added register {name}\n')
    for name in removed_registers:
        report.append(f'removed register {name}\n')
    plan['report'] = ''.join(report)
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('layout', help='net and instance dump of the start database')
    parser.add_argument('plan', help='JSON plan for the layout step')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--inserted', action='append', default=[],
                        help='output ports that the layout adds, such as scan outputs (a trailing * matches any end)')
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    layout_nets, layout_instances = read_layout(args.layout)
    plan = make_plan(old, new, layout_nets, layout_instances, directions, functions, args.inserted)
    write_tcl_plan(args.plan.rsplit('.', 1)[0] + '.tcl', plan['connect'], plan['cells'], plan['registers'],
                   layout_instances)
    with open(args.plan, 'w') as out:
        json.dump({key: value for key, value in plan.items() if key != 'report'}, out, indent=1)
    with open(args.report, 'w') as report:
        report.write(plan['report'])
    print(''.join(line for line in plan['report'].splitlines(True) if line.startswith('cones:')), end='')


if __name__ == '__main__':
    main()
