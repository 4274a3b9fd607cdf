#!/usr/bin/env python3
import argparse
import re
import sys

# Delay tables that must shrink from SS to TT to FF. Setup and hold constraints mix data and
# clock delays, so their order across corners is not a rule and they are not compared.
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
VALUES = re.compile(r"values\s*\(\s*\"\s*([-0-9.eE+]+)")


def read_arcs(path):
    # Every delay table's first entry, keyed by pin, related pin, timing type and table.
    arcs = {}
    stack = []
    timing = {}
    with open(path) as stream:
        for line in stream:
            group = GROUP.match(line)
            if group:
                stack.append((group.group(1), group.group(2)))
                if group.group(1) == "timing":
                    timing = {}
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1][0] == "timing":
                timing[attribute.group(1)] = attribute.group(2)
            value = VALUES.search(line)
            if value and len(stack) >= 3 and stack[-1][0] in DELAY_TABLES and stack[-2][0] == "timing":
                kind = timing.get("timing_type", "combinational")
                if kind in DELAY_TYPES:
                    pin = next((name for group_kind, name in reversed(stack) if group_kind == "pin"), None)
                    if pin is None:
                        raise SystemExit(f"handoff corners: {path}: a delay table outside a pin")
                    condition = timing.get("when", timing.get("sdf_cond", "always"))
                    key = (pin, timing.get("related_pin", ""), kind, condition.replace(" ", ""), stack[-1][0])
                    if key in arcs:
                        raise SystemExit(f"handoff corners: {path}: arc {' '.join(key)} given twice")
                    arcs[key] = float(value.group(1))
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if not stack:
                    raise SystemExit(f"handoff corners: {path}: unbalanced braces")
                stack.pop()
    if stack:
        raise SystemExit(f"handoff corners: {path}: {len(stack)} groups left open")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--mode", nargs=4, action="append", required=True, metavar=("MODE", "SS", "TT", "FF"))
    args = parser.parse_args()

    faults = []
    lines = []
    for mode, *paths in args.mode:
        corners = dict(zip(("SS", "TT", "FF"), (read_arcs(path) for path in paths)))
        keys = set(corners["SS"])
        if not keys:
            faults.append(f"{mode}: no delay arcs in the SS model")
            continue
        for corner in ("TT", "FF"):
            if set(corners[corner]) != keys:
                missing = len(keys ^ set(corners[corner]))
                faults.append(f"{mode}: the {corner} model has {missing} delay arcs that SS does not share")
        shared = sorted(keys & set(corners["TT"]) & set(corners["FF"]))
        for slow, fast in (("SS", "TT"), ("TT", "FF")):
            wrong = [key for key in shared if not corners[fast][key] < corners[slow][key]]
            if wrong:
                example = " ".join(wrong[0])
                faults.append(f"{mode}: {len(wrong)} of {len(shared)} delay arcs of the {fast} model are not faster "
                              f"than {slow} (first: {example}, {corners[fast][wrong[0]]} against "
                              f"{corners[slow][wrong[0]]} ps)")
        tree = [key for key in shared if key[2] == "max_clock_tree_path" and key[4] == "cell_rise"]
        if len(tree) != 1:
            faults.append(f"{mode}: {len(tree)} clock insertion arcs, expected one")
            continue
        outputs = [key for key in shared if key[2] == "rising_edge" and key[4] == "cell_rise"]
        mean = {corner: sum(corners[corner][key] for key in outputs) / max(len(outputs), 1)
                for corner in corners}
        lines.append(f"{mode} {len(shared)} delay arcs in order SS > TT > FF; clock insertion "
                     + ", ".join(f"{corner} {corners[corner][tree[0]]:.1f}" for corner in corners)
                     + " ps; mean clock-to-output "
                     + ", ".join(f"{corner} {mean[corner]:.1f}" for corner in corners) + " ps")

    if faults:
        for fault in faults:
            print(f"handoff corners: {fault}", file=sys.stderr)
        sys.exit(1)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(f"handoff corners: {line}" for line in lines))


if __name__ == "__main__":
    main()
