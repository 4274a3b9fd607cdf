import argparse
import sys
from collections import defaultdict


def read_straps(path):
    straps = defaultdict(lambda: defaultdict(set))
    with open(path) as stream:
        for line in stream:
            net, layer, *box = line.split()
            straps[net][layer].add(tuple(f"{float(value):g}" for value in box))
    if not straps:
        sys.exit(f"handoff lef: no supply straps in {path}")
    return straps


def pin_text(net, layers):
    use = "GROUND" if net in ("VSS", "GND") else "POWER"
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted(layers):
        lines.append(f"      LAYER {layer} ;")
        lines.extend(f"        RECT  {' '.join(box)} ;" for box in sorted(layers[layer], key=lambda b: tuple(map(float, b))))
    lines.extend(["    END", f"  END {net}"])
    return lines


# The supply pins are replaced by every strap on the supply-only layers, and those layers get
# no obstruction: the block routes no signal there, and the top's bumps land on the straps.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("straps")
    parser.add_argument("output")
    arguments = parser.parse_args()

    straps = read_straps(arguments.straps)
    supply_layers = {layer for layers in straps.values() for layer in layers}
    with open(arguments.abstract) as stream:
        lines = stream.read().splitlines()

    out = []
    written = set()
    skipping = None
    in_obs = False
    drop_layer = False
    for line in lines:
        words = line.split()
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if words[:1] == ["PIN"] and words[1] in straps:
            skipping = words[1]
            written.add(words[1])
            out.extend(pin_text(words[1], straps[words[1]]))
            continue
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            drop_layer = False
        elif in_obs and words[:1] == ["LAYER"]:
            drop_layer = words[1] in supply_layers
            if drop_layer:
                continue
        elif in_obs and drop_layer:
            continue
        out.append(line)

    missing = set(straps) - written
    if missing:
        sys.exit(f"handoff lef: the abstract has no pin for {', '.join(sorted(missing))}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for net in sorted(straps):
        counts = ", ".join(f"{len(boxes)} on {layer}" for layer, boxes in sorted(straps[net].items()))
        print(f"handoff lef: {net} pin with {counts}")


if __name__ == "__main__":
    main()
