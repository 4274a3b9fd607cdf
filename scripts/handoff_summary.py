import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

import klayout.db


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_pairs(path):
    pairs = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(maxsplit=1)
            if len(words) == 2:
                pairs[words[0]] = words[1].strip()
    return pairs


def megabytes(path):
    return f"{os.path.getsize(path) / 1e6:.1f} MB"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("signed_off_gds")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    work = os.path.join(handoff, "work")
    layout = read_pairs(os.path.join(work, "layout.txt"))
    lef = read_pairs(os.path.join(work, "readback_lef.txt"))
    netlist = read_pairs(os.path.join(work, "readback_netlist.txt"))
    die = tuple(float(value) for value in layout["die_um"].split())
    faults = []
    rows = []

    # GDS
    gds = os.path.join(handoff, "ntrx.gds")
    if checksum(gds) != checksum(arguments.signed_off_gds):
        faults.append("ntrx.gds differs from the signed-off GDS")
    library = klayout.db.Layout()
    library.read(gds)
    tops = library.top_cells()
    box = tops[0].dbbox()
    if len(tops) != 1 or tops[0].name != "ntrx" or (box.left, box.bottom) != (0, 0) \
            or abs(box.width() - die[0]) > 1e-3 or abs(box.height() - die[1]) > 1e-3:
        faults.append(f"ntrx.gds has top cells {[cell.name for cell in tops]} over {box}, the die is {die}")
    rows.append(("ntrx.gds", megabytes(gds), f"{box.width():.3f} x {box.height():.3f} um, top cell {tops[0].name}",
                 "the signed-off GDS, filled and merged"))

    # NETLISTS
    cells = int(layout["instances"]) - int(layout["physical_instances"])
    rows.append(("ntrx.v", megabytes(os.path.join(handoff, "ntrx.v")),
                 f"{cells} cells, {layout['signal_ports']} signal ports", "no physical-only cells"))
    rows.append(("ntrx_pg.v", megabytes(os.path.join(handoff, "ntrx_pg.v")),
                 f"{netlist['cells']} cells ({netlist['physical']} physical only), {netlist['supply_pins']} supply pins",
                 "with VDD and VSS"))

    # ABSTRACT
    rows.append(("ntrx.lef", megabytes(os.path.join(handoff, "ntrx.lef")),
                 f"{lef['size_um'].replace(' ', ' x ')} um, {lef['pins']} pins ({lef['signal_pins']} signal)",
                 f"sides {lef['sides']}; supply {lef['supply']}; {lef['bumps']} bumps land"))

    # TIMING MODELS
    arcs = {}
    for path in glob.glob(os.path.join(work, "readback_ntrx_*.txt")):
        with open(path) as stream:
            name, _, pins, *kinds = stream.read().split()
        arcs[name] = (pins, " ".join(f"{kinds[i]} {kinds[i + 1]}" for i in range(0, len(kinds), 2)))
    for path in sorted(glob.glob(os.path.join(handoff, "lib", "ntrx_*.lib"))):
        name = os.path.basename(path)[:-4]
        mode, corner = name.split("_")[1:]
        with open(os.path.join(work, f"model_{mode}_{corner}.log")) as stream:
            found = re.search(r"largest slack difference ([0-9.]+) ps", stream.read())
        if name not in arcs or not found:
            faults.append(f"{name}: not read back or not compared")
            continue
        rows.append((f"lib/{name}.lib", megabytes(path), f"mode {mode}, corner {corner}, {arcs[name][0]} pins",
                     f"arcs {arcs[name][1]}"))

    corners = os.path.join(work, "corners.txt")
    if not os.path.exists(corners):
        faults.append("the timing models' corners were not compared")
    else:
        with open(corners) as stream:
            for line in stream.read().splitlines():
                mode, count, *_ = line.split()
                clock = re.search(r"clock insertion (.*?) ps", line)
                rows.append(("", "", f"mode {mode}: {count} delay arcs in order SS > TT > FF",
                             f"clock insertion {clock.group(1) if clock else 'not found'} ps"))

    # PARASITICS
    sums = {}
    for path in sorted(glob.glob(os.path.join(handoff, "spef", "ntrx_*.spef.gz"))):
        corner = os.path.basename(path).split("_")[1].split(".")[0]
        digest = hashlib.sha256()
        nets = 0
        with gzip.open(path, "rb") as stream:
            for line in stream:
                digest.update(line)
                nets += line.startswith(b"*D_NET")
        sums[corner] = digest.hexdigest()
        rows.append((f"spef/{os.path.basename(path)}", megabytes(path), f"corner {corner}, {nets} nets", ""))
    if len(set(sums.values())) == 1 and len(sums) > 1:
        rows.append(("", "", "", f"the {len(sums)} corners' files hold the same extraction"))

    # CONSTRAINTS
    for path in sorted(glob.glob(os.path.join(handoff, "sdc", "ntrx_*.sdc"))):
        mode = os.path.basename(path)[5:-4]
        with open(path) as stream:
            text = stream.read()
        corners = re.findall(r"^  ([A-Z]+) \{$", text, re.MULTILINE)
        rows.append((f"sdc/ntrx_{mode}.sdc", megabytes(path), f"mode {mode}, corners {' '.join(corners)}",
                     "port delays against the clock"))

    if faults:
        print("\n".join(f"handoff summary: {fault}" for fault in faults))
        sys.exit(1)

    width = max(len(row[0]) for row in rows)
    lines = [f"Views of ntrx in {handoff}", ""]
    for name, size, figures, note in rows:
        lines.append(f"{name:<{width}}  {size:>9}  {figures}" + (f"; {note}" if note else ""))
    with open(os.path.join(handoff, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(os.path.join(handoff, "SHA256SUMS"), "w") as stream:
        for path in sorted(glob.glob(os.path.join(handoff, "**", "*"), recursive=True)):
            relative = os.path.relpath(path, handoff)
            if os.path.isdir(path) or relative.startswith("work") or relative in ("SHA256SUMS", "summary.txt"):
                continue
            stream.write(f"{checksum(path)}  {relative}\n")
    print(f"handoff summary: {len(rows)} lines, checksums in SHA256SUMS")


if __name__ == "__main__":
    main()
