#!/usr/bin/env python3
"""Writes the release netlist with the changed cones of the new netlist copied in: the ECO's
netlist, which keeps the release's structure wherever the RTL did not change."""
import argparse
import re
import sys

from cones import Design, make_plan, read_directions, read_functions

STATEMENT = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.S)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\(((?:\{[^}]*\})|[^()]*)\)')


def identifier(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old', help='the release netlist')
    parser.add_argument('new', help='the netlist of the new RTL')
    parser.add_argument('out')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    nets = {net: (name, pin) for net, (name, pin, _, _) in old.driver.items()}
    plan = make_plan(old, new, nets, set(old.cells), directions, functions, [])
    with open(args.report, 'w') as report:
        report.write(plan['report'])

    # TEXT OF EACH NET
    # Nets keep the spelling of the old netlist, escaped names included.
    with open(args.old) as netlist:
        text = netlist.read()
    spelling = {}
    for _, value in PIN.findall(text):
        for bit in (value[1:-1].split(',') if value.strip().startswith('{') else [value]):
            raw = bit.strip()
            spelling.setdefault(raw.lstrip('\\').strip(), raw + (' ' if raw.startswith('\\') else ''))
    for port in old.ports:
        spelling.setdefault(port, port)

    new_wires = []

    def net_text(ref):
        if 'new' in ref:
            if ref['new'] not in new_wires:
                new_wires.append(ref['new'])
            return ref['new']
        if 'net' in ref:
            return spelling[ref['net']]
        if 'port' in ref:
            return spelling[ref['port']]
        if 'const' in ref:
            return "1'b1" if ref['const'] == '1' else "1'b0"
        if 'instance' in ref:
            master, pins = old.cells[ref['instance']]
            base = ref['pin'].split('[')[0]
            bits = pins[base]
            index = 0 if '[' not in ref['pin'] else len(bits) - 1 - int(ref['pin'].split('[')[1].rstrip(']'))
            return spelling[bits[index]]
        if 'new_register' in ref:
            wire = 'eco_register_' + re.sub(r'\W', '_', ref['new_register']) + '_' + ref['pin']
            if wire not in new_wires:
                new_wires.append(wire)
            return wire
        sys.exit(f'patch: unknown reference {ref}')

    # REWIRED SINKS
    rewired = {}
    for connection in plan['connect']:
        if 'port' in connection:
            sys.exit('patch: output port changes are not handled')
        rewired.setdefault(connection['instance'], {})[connection['pin']] = net_text(connection['net'])

    # DEAD GATES
    # Once the sinks take their new cones, gates of the old cones that drive nothing go.
    loads = {net: len(users) for net, users in old.loads.items()}
    for port, direction in old.ports.items():
        if direction == 'output':
            loads[port] = loads.get(port, 0) + 1
    for name, pins in rewired.items():
        if name not in old.cells:
            continue
        master, cell_pins = old.cells[name]
        for pin in pins:
            base = pin.split('[')[0]
            bits = cell_pins[base]
            index = 0 if '[' not in pin else len(bits) - 1 - int(pin.split('[')[1].rstrip(']'))
            loads[bits[index]] -= 1
    kept_nets = set()
    for ref in [c['net'] for c in plan['connect']] + [r for cell in plan['cells'] for r in cell['pins'].values()]:
        if 'net' in ref:
            kept_nets.add(ref['net'])
    removed = set()
    work = [net for net, count in loads.items() if count == 0]
    while work:
        net = work.pop()
        if loads.get(net, 0) > 0 or net in kept_nets or net not in old.driver:
            continue
        name = old.driver[net][0]
        master, pins = old.cells[name]
        if name in removed or old.is_sequential(master):
            continue
        outputs = [bit for pin, bits in pins.items() if directions[master][pin] == 'OUTPUT' for bit in bits]
        if any(loads.get(bit, 0) > 0 or bit in kept_nets for bit in outputs):
            continue
        removed.add(name)
        for pin, bits in pins.items():
            if directions[master][pin] != 'OUTPUT':
                for bit in bits:
                    loads[bit] -= 1
                    if loads[bit] == 0:
                        work.append(bit)

    # WRITE
    out = []
    body_start = text.index(');') + 2
    end = text.rindex('endmodule')
    out.append(text[:body_start])
    position = body_start
    for match in re.finditer(';', text[body_start:end]):
        statement = text[position:body_start + match.end()]
        position = body_start + match.end()
        head = STATEMENT.match(statement)
        name = head.group(2).lstrip('\\').strip() if head and head.group(1) not in ('input', 'output', 'wire') else None
        if name in removed:
            continue
        if name in rewired:
            for pin, value in rewired[name].items():
                base = pin.split('[')[0]
                found = re.search(r'\.' + base + r'\(((?:\{[^}]*\})|[^()]*)\)', statement)
                if not found:
                    sys.exit(f'patch: {name} has no pin {base}')
                if '[' in pin:
                    bits = [bit.strip() for bit in found.group(1).strip()[1:-1].split(',')]
                    bits[len(bits) - 1 - int(pin.split('[')[1].rstrip(']'))] = value.strip()
                    replacement = '{ ' + ', '.join(bits) + ' }'
                else:
                    replacement = value
                statement = statement[:found.start(1)] + replacement + statement[found.end(1):]
        out.append(statement)
    cells = []
    for register in plan['registers']:
        pins = []
        for pin, ref in sorted(register['pins'].items()):
            if 'clock' in ref:
                if ref['clock'] != 'port':
                    sys.exit('patch: a new register behind a clock gate is not handled')
                pins.append(f'.{pin}(clk)')
            else:
                pins.append(f'.{pin}({net_text(ref)})')
        pins += [f'.{pin}({value})' for pin, value in rewired.get(register['name'], {}).items()]
        cells.append(f"  {register['master']} {identifier(register['name'])} ({', '.join(pins)});\n")
    for cell in plan['cells']:
        pins = ', '.join(f'.{pin}({net_text(ref)})' for pin, ref in sorted(cell['pins'].items()))
        cells.append(f"  {cell['master']} {cell['name']} ({pins});\n")
    out.append('\n' + ''.join(cells))
    out.append(text[position:])
    out.insert(1, '\n' + ''.join(f'  wire {wire};\n' for wire in new_wires))
    with open(args.out, 'w') as netlist:
        netlist.write(''.join(out))
    print(f"patch: {len(plan['cells'])} cells copied, {len(plan['registers'])} registers added, "
          f"{len(removed)} gates of the old cones removed, {len(rewired)} sinks rewired")


if __name__ == '__main__':
    main()
