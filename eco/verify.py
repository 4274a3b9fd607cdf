#!/usr/bin/env python3
"""Checks the ECO's netlist against the new netlist: every changed sink by SAT, the rest by patterns."""
import argparse
import sys

from cones import Design, cones_differ, read_directions, read_functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help='netlist written from the ECO database')
    parser.add_argument('new', help='netlist of the new RTL')
    parser.add_argument('report', help='the cone report of the plan step')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--inserted', action='append', default=[])
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    layout = Design(args.layout, directions)
    new = Design(args.new, directions)
    changed = set()
    with open(args.report) as report:
        for line in report:
            if line.startswith('sink '):
                changed.add(line.split()[1])

    layout_sinks = layout.sinks()
    failures = []
    proved = 0
    compared = 0
    for key, (name, net) in sorted(new.sinks().items()):
        if key[0] == 'port' and any(key[1].startswith(p.rstrip('*')) for p in args.inserted):
            continue
        if key not in layout_sinks:
            failures.append(f'{name} {key[1]}[{key[2]}] is not in the layout')
            continue
        layout_name, layout_net = layout_sinks[key]
        if name in changed:
            proved += 1
            if cones_differ(layout, layout_net, new, net, functions):
                failures.append(f'{name} {key[1]}[{key[2]}] differs (SAT)')
        else:
            compared += 1
            if layout.value(layout_net, functions) != new.value(net, functions):
                failures.append(f'{name} {key[1]}[{key[2]}] differs over the patterns')
    for failure in failures[:20]:
        print('eco verify:', failure)
    print(f'eco verify: {proved} changed sinks proved equal to the new netlist by SAT, {compared} others '
          f'compared over the patterns, {len(failures)} differ')
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
