#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def settings_value(path, name):
    with open(path) as settings:
        for line in settings:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return match.group(1)
    raise SystemExit(f"check slvt: {name} not found in {path}")


def masters_of_netlist(text):
    return [match.group(1) for match in NETLIST_INSTANCE.finditer(text) if match.group(1) != "module"]


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("check slvt: the DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise SystemExit(f"check slvt: the DEF declares {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    limit = float(settings_value(args.settings, "slvt_share_max"))
    try:
        with open(args.design) as source:
            text = source.read()
    except OSError as error:
        raise SystemExit(f"check slvt: cannot read {args.design}: {error.strerror}")
    if args.design.endswith(".def"):
        masters = masters_of_def(text)
    else:
        masters = masters_of_netlist(text)

    # COUNT
    flavors = collections.Counter()
    physical = 0
    for master in masters:
        flavor = CELL.search(master)
        if not flavor:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavors[flavor.group(1)] += 1
    cells = sum(flavors.values())
    print(f"check slvt: {args.design}")
    print(f"check slvt: {cells} standard cells: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}")
    print(f"check slvt: {physical} tap, fill and decap cells and {len(masters) - cells - physical} others not counted")
    if cells == 0:
        raise SystemExit("check slvt: no standard cell counted")

    # VERDICT
    share = flavors["SL"] / cells
    print(f"check slvt: SLVT share {100 * share:.1f}%, limit {100 * limit:.0f}%")
    if share > limit:
        raise SystemExit(f"check slvt: failed, SLVT share {100 * share:.1f}% is over {100 * limit:.0f}%")
    print("check slvt: passed")


if __name__ == "__main__":
    sys.exit(main())
