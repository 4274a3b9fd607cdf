#!/usr/bin/env python3
"""Writes the ECO sign-off's [frozen] table: what stays as in the release 1.2 layout, and the
cells that the ECO steps themselves removed or resized, which may differ."""
import argparse
import re


def def_components(path):
    """Each component's place and orientation, by name."""
    places = {}
    with open(path) as listing:
        inside = False
        for line in listing:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = match.group(2, 3, 4)
    return places


def toml_list(names):
    return '[' + ', '.join(f'"{name}"' for name in names) + ']'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start_def')
    parser.add_argument('start', help='the start as the configuration names it')
    parser.add_argument('final_def')
    parser.add_argument('apply_changes')
    parser.add_argument('repair_changes', nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start = def_components(args.start_def)
    final = def_components(args.final_def)
    removed = []
    added_registers = []
    with open(args.apply_changes) as changes:
        for line in changes:
            words = line.split()
            if words[0] == 'removed':
                removed.append(words[1].replace('\\', ''))
            elif words[0] == 'added' and words[2].startswith(('DFF', 'SDF')):
                added_registers.append(words[1].replace('\\', ''))
    resized = set()
    for path in args.repair_changes:
        with open(path) as changes:
            for line in changes:
                words = line.split()
                name = words[1].replace('\\', '') if len(words) > 1 else ''
                if words[0] == 'changed' and name in start:
                    resized.add(name)
    # Of the cells that repair resized, only those that legalization then moved change place.
    moved = sorted(name for name in resized if name in final and final[name] != start[name])
    missing = [name for name in removed if name not in start]
    if missing:
        raise SystemExit(f'frozen: removed cells not in the start layout: {missing[:5]}')

    with open(args.out, 'w') as out:
        out.write('# Written by eco/frozen.py from the ECO steps\' own lists of changes.\n')
        out.write('[frozen]\n')
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('except = ' + toml_list(sorted(removed) + moved + sorted(added_registers)) + '\n')
        out.write(f'reason = "the ECO removed {len(removed)} cells of the old cones that drove nothing once their '
                  f'sinks took the new cones; legalization moved {len(moved)} of the {len(resized)} cells that '
                  f'repair resized; {len(added_registers)} new registers join leaf nets of the clock tree"\n')
    print(f'frozen: {len(removed)} removed, {len(moved)} of {len(resized)} resized cells moved and '
          f'{len(added_registers)} new registers listed as exceptions')


if __name__ == '__main__':
    main()
