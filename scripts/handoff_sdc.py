import argparse
import re
import sys
from collections import defaultdict

DELAY = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<value>-?[0-9.]+) -clock \[get_clocks \{(?P<clock>[^}]+)\}\]"
    r" (?P<side>-min|-max)(?: -add_delay)?(?: -reference_pin \[get_pins \{(?P<reference>[^}]+)\}\])?"
    r" \[get_ports \{(?P<port>[^}]+)\}\]$")
BIT = re.compile(r"^(?P<bus>[^\[]+)\[(?P<index>\d+)\]$")


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            name, early, late = line.split()
            if early == "none" or late == "none":
                sys.exit(f"handoff sdc: {name} has no clock arrival in {path}")
            arrivals[name] = (float(early), float(late))
    return arrivals


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            name, setup, hold = line.split()
            slacks[name] = tuple(0.0 if value == "none" else float(value) for value in (setup, hold))
    return slacks


# The common path credit of each port, by setup and hold: the slack that the timer gives
# against the reference register beyond what the same delays give without the credit.
def read_credit(with_path, without_path):
    with_credit = read_slacks(with_path)
    without_credit = read_slacks(without_path)
    if with_credit.keys() != without_credit.keys():
        sys.exit(f"handoff sdc: {with_path} and {without_path} list different ports")
    return {name: (with_credit[name][0] - without_credit[name][0], with_credit[name][1] - without_credit[name][1])
            for name in with_credit}


# An input delay counts from the reference register's late arrival for setup and its early
# arrival for hold. An output delay is checked against the capture edge, which is early for
# setup and late for hold. The credit then moves each delay the way that adds slack.
def against_clock(command, side, value, arrival, credit):
    early, late = arrival
    setup_credit, hold_credit = credit
    if command == "set_input_delay":
        return value + late - setup_credit if side == "-max" else value + early + hold_credit
    return value - early - setup_credit if side == "-max" else value - late + hold_credit


def read_constraints(sdc_path, arrivals_path, slacks_path, without_credit_path):
    arrivals = read_arrivals(arrivals_path)
    credit = read_credit(slacks_path, without_credit_path)
    common = []
    delays = defaultdict(list)
    with open(sdc_path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                common.append(line)
                continue
            match = DELAY.match(line)
            if not match:
                sys.exit(f"handoff sdc: cannot convert {line!r} in {sdc_path}")
            value = float(match["value"])
            if match["reference"]:
                if match["reference"] not in arrivals:
                    sys.exit(f"handoff sdc: no arrival for {match['reference']}")
                value = against_clock(match["command"], match["side"], value, arrivals[match["reference"]],
                                      credit.get(match["port"], (0.0, 0.0)))
            key = (match["command"], match["clock"], match["side"], f"{value:.3f}")
            delays[key].append(match["port"])
    return common, delays


def bus_widths(names):
    widths = defaultdict(set)
    for name in names:
        bit = BIT.match(name)
        if bit:
            widths[bit["bus"]].add(int(bit["index"]))
    return widths


# Whole buses are written as NAME[*], and the rest bit by bit.
def port_list(ports, widths):
    by_bus = defaultdict(set)
    single = []
    for name in ports:
        bit = BIT.match(name)
        if bit:
            by_bus[bit["bus"]].add(int(bit["index"]))
        else:
            single.append(name)
    words = []
    for bus, indices in by_bus.items():
        if indices == widths[bus]:
            words.append(f"{bus}[*]")
        else:
            words.extend(f"{bus}[{index}]" for index in sorted(indices))
    words.extend(single)
    return sorted(words)


def wrap(words, indent):
    lines = []
    line = ""
    for word in words:
        if line and len(line) + len(word) > 90:
            lines.append(line)
            line = ""
        line = f"{line} {word}" if line else word
    lines.append(line)
    return f" \\\n{indent}  ".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("output")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "SDC", "ARRIVALS", "SLACKS", "SLACKS_WITHOUT_CREDIT"))
    arguments = parser.parse_args()

    corners = {}
    for name, *paths in arguments.corner:
        corners[name] = read_constraints(*paths)
    first = next(iter(corners))
    common = corners[first][0]
    for name, (lines, _) in corners.items():
        if lines != common:
            sys.exit(f"handoff sdc: constraints other than port delays differ between {first} and {name}")

    all_ports = set()
    for _, delays in corners.values():
        for ports in delays.values():
            all_ports.update(ports)
    widths = bus_widths(all_ports)

    names = " ".join(corners)
    text = [
        f"# Block ntrx, mode {arguments.mode}. Port delays count from the clock edge at the clk pin.",
        "# They include the mean clock arrival at the registers, which differs by corner, so the",
        f"# reader sets NTRX_CORNER to one of {names} first.",
        f"if {{![info exists ::env(NTRX_CORNER)] || $::env(NTRX_CORNER) ni {{{names}}}}} {{",
        f"  error \"ntrx_{arguments.mode}.sdc: set NTRX_CORNER to one of {names}\"",
        "}",
        "",
    ]
    text.extend(common)
    text.append("")
    text.append("switch -- $::env(NTRX_CORNER) {")
    for name, (_, delays) in corners.items():
        text.append(f"  {name} {{")
        for (command, clock, side, value), ports in sorted(delays.items()):
            words = port_list(ports, widths)
            text.append(f"    {command} {value} -clock [get_clocks {{{clock}}}] {side} \\\n"
                        f"      [get_ports {{{wrap(words, '      ')}}}]")
        text.append("  }")
    text.append("}")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    groups = sum(len(delays) for _, delays in corners.values())
    print(f"handoff sdc {arguments.mode}: {len(all_ports)} ports, {len(common)} other constraints, "
          f"{groups} delay groups over {len(corners)} corners")


if __name__ == "__main__":
    main()
