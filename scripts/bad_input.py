#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING = re.compile(r"^(BUF|INV|HB)")


def parse(text):
    # Statements end at a semicolon. Escaped names hold no semicolon in the layout tool's netlists.
    instances = {}
    assigns = {}
    start = 0
    for match in re.finditer(";", text):
        body = text[start:match.start()]
        span = (start, match.start())
        start = match.end()
        found = ASSIGN.match(body)
        if found:
            assigns[found.group(1)] = found.group(2)
            continue
        found = STATEMENT.match(body)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        name = found.group(2).strip()
        pins = {pin: net for pin, net in PIN.findall(found.group(3))}
        instances[name] = {"cell": found.group(1), "pins": pins, "span": span}
    return instances, assigns


def escaped(name):
    # The chain file writes names as the layout database holds them, with bracket escapes.
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name


def rewire(text, instance, pin, net):
    begin, end = instance["span"]
    if net.startswith("\\"):
        net += " "
    body = text[begin:end]
    changed, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"bad input: pin {pin} found {count} times")
    return text[:begin] + changed + text[end:]


def cut_scan(text, instances, args):
    # The flop at the given place of the chain loses its scan input, which is tied low.
    chain = None
    flops = []
    with open(args.chains) as source:
        for line in source:
            header = re.match(r"chain (\d+) ", line)
            if header:
                chain = int(header.group(1))
            elif line.startswith("  ") and chain == args.chain:
                flops.append(line.strip())
    if args.position >= len(flops):
        raise SystemExit(f"bad input: chain {args.chain} has {len(flops)} flops")
    name = escaped(flops[args.position])
    if name not in instances:
        raise SystemExit(f"bad input: {name} is not in the netlist")
    print(f"bad input: {name} (chain {args.chain}, flop {args.position}) has its scan input tied low")
    return rewire(text, instances[name], "SI", "1'b0")


def drop_reset(text, instances, assigns, args):
    # The flop behind the port through buffers and inverters gets its own output as data,
    # so it keeps whatever value it starts with, as a flop without reset does.
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    net = assigns.get(args.port, args.port)
    for _ in range(32):
        if net not in drivers:
            raise SystemExit(f"bad input: no cell drives {net}")
        name = drivers[net]
        instance = instances[name]
        if instance["cell"].startswith("SDFH"):
            print(f"bad input: {name} drives {args.port} and holds its own value")
            return rewire(text, instance, "D", instance["pins"]["QN"])
        if not PASSING.match(instance["cell"]):
            raise SystemExit(f"bad input: {args.port} is driven by {instance['cell']} {name}, not by a flop")
        net = assigns.get(instance["pins"]["A"], instance["pins"]["A"])
    raise SystemExit(f"bad input: no flop within 32 buffers of {args.port}")


def all_slvt(text):
    # Every standard cell becomes its SLVT twin.
    print("bad input: every cell made SLVT")
    return re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)


def shrink_core(text):
    # Rows above three quarters of the core's height go, so the same cells fill a smaller core.
    rows = [int(match.group(1)) for match in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    if not rows:
        raise SystemExit("bad input: the DEF has no rows")
    bottom, top = min(rows), max(rows)
    cut = bottom + 3 * (top - bottom) // 4
    kept = [line for line in text.splitlines(keepends=True)
            if not (line.startswith("ROW ") and int(line.split()[4]) > cut)]
    print(f"bad input: rows above y = {cut} removed")
    return "".join(kept)


def swap_master(text, instance, master):
    # A DEF lists "- NAME MASTER", a netlist "MASTER NAME (".
    name = re.escape(instance)
    found, count = re.subn(rf"^(\s*-\s+{name}\s+)(\S+)", rf"\g<1>{master}", text, flags=re.M)
    if count == 0:
        found, count = re.subn(rf"^(\s*)\S+(\s+{name}\s*\()", rf"\g<1>{master}\g<2>", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"bad input: {instance} found {count} times")
    print(f"bad input: {instance} made a {master}")
    return found


def drop_chain(text, chain):
    # One chain and its flops are left out of the chain file.
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        header = re.match(r"chain (\d+) ", line)
        if header:
            skipping = int(header.group(1)) == chain
        if not skipping:
            kept.append(line)
    print(f"bad input: chain {chain} left out of the chain file")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="fault", required=True)
    cut = commands.add_parser("cut-scan", help="tie one flop's scan input low in a netlist")
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    drop = commands.add_parser("drop-reset", help="make the flop behind an output hold its own value")
    drop.add_argument("--port", required=True)
    commands.add_parser("all-slvt", help="make every cell of a netlist SLVT")
    commands.add_parser("shrink-core", help="remove the top quarter of a DEF's rows")
    swap = commands.add_parser("swap-master", help="give one instance of a netlist or DEF another master")
    swap.add_argument("--instance", required=True)
    swap.add_argument("--master", required=True)
    lost = commands.add_parser("drop-chain", help="leave one chain out of the chain file")
    lost.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    if args.fault in ("cut-scan", "drop-reset"):
        instances, assigns = parse(text)
        if args.fault == "cut-scan":
            text = cut_scan(text, instances, args)
        else:
            text = drop_reset(text, instances, assigns, args)
    elif args.fault == "all-slvt":
        text = all_slvt(text)
    elif args.fault == "shrink-core":
        text = shrink_core(text)
    elif args.fault == "swap-master":
        text = swap_master(text, args.instance, args.master)
    else:
        text = drop_chain(text, args.chain)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    sys.exit(main())
