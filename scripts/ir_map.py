#!/usr/bin/env python3
import argparse
import csv
import sys


# COLOURS
# Blue at no drop, through green and yellow, to red at the limit and beyond.
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage CSV of one net (instance, terminal, layer, x, y, voltage)")
    parser.add_argument("output", help="PPM file to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
    parser.add_argument("--limit", type=float, default=2.4, help="drop drawn red (percent of supply)")
    parser.add_argument("--tile", type=float, default=2.0, help="tile size (um)")
    parser.add_argument("--scale", type=int, default=3, help="pixels a tile")
    args = parser.parse_args()

    # WORST DROP A TILE
    worst = {}
    width = height = 0
    rows = 0
    with open(args.voltages, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[5].strip().lower() != "voltage":
            sys.exit(f"ir map: {args.voltages} has no voltage column")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir map: unreadable line {reader.line_num} in {args.voltages}")
            drop = volts if args.ground else args.supply - volts
            key = (int(x / args.tile), int(y / args.tile))
            worst[key] = max(worst.get(key, 0.0), drop)
            width = max(width, key[0] + 1)
            height = max(height, key[1] + 1)
            rows += 1
    if rows == 0:
        sys.exit(f"ir map: {args.voltages} holds no voltages")

    # PICTURE
    limit = args.limit / 100 * args.supply
    pixels = bytearray()
    for tile_y in reversed(range(height)):
        line = bytearray()
        for tile_x in range(width):
            rgb = colour(worst[(tile_x, tile_y)] / limit) if (tile_x, tile_y) in worst else (255, 255, 255)
            line += bytes(rgb) * args.scale
        pixels += line * args.scale
    with open(args.output, "wb") as file:
        file.write(b"P6\n%d %d\n255\n" % (width * args.scale, height * args.scale))
        file.write(pixels)

    peak = max(worst.values())
    print(f"ir map: {rows} pins, worst drop {peak * 1000:.1f} mV ({peak / args.supply * 100:.2f}%), "
          f"red at {limit * 1000:.1f} mV")


if __name__ == "__main__":
    main()
