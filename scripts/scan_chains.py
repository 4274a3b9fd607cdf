#!/usr/bin/env python3
import argparse
import re
import sys


def settings_value(path, name):
    with open(path) as settings:
        for line in settings:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return match.group(1)
    raise SystemExit(f"scan chains: {name} not found in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("lengths")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    planned = int(settings_value(args.settings, "scan_chains"))
    try:
        source = open(args.chains)
    except OSError as error:
        raise SystemExit(f"scan chains: cannot read {args.chains}: {error.strerror}")

    # PARSE
    chains = {}
    current = None
    faults = []
    with source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line.strip())
            if header:
                index, port_in, port_out, length = map(int, header.groups())
                if index in chains:
                    faults.append(f"chain {index} appears twice")
                if port_in != index or port_out != index:
                    faults.append(f"chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                current = {"length": length, "flops": []}
                chains[index] = current
            elif line.startswith("  ") and current is not None:
                current["flops"].append(line.strip())
            else:
                raise SystemExit(f"scan chains: {args.chains}:{number}: cannot read '{line.rstrip()}'")

    # CHECK
    if len(chains) != planned:
        faults.append(f"{len(chains)} chains, planned {planned}")
    if sorted(chains) != list(range(len(chains))):
        faults.append(f"chain numbers are {sorted(chains)}")
    seen = {}
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        if chain["length"] == 0:
            faults.append(f"chain {index} is empty")
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index

    for fault in faults[:20]:
        print(f"scan chains: fault: {fault}")
    if faults:
        raise SystemExit(f"scan chains: {len(faults)} faults in {args.chains}")

    lengths = [chains[index]["length"] for index in range(planned)]
    with open(args.lengths, "w") as output:
        output.write("".join(f"{length}\n" for length in lengths))
    print(f"scan chains: {planned} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} in all")


if __name__ == "__main__":
    sys.exit(main())
