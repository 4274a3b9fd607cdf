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


# VOLTAGE FILE
# One line a pin (instance, terminal, layer, x, y, voltage), as the grid analysis writes it.
# Returns (instance, x, y, drop) for every pin.
def read_drops(path, supply, ground):
    pins = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header is None or len(header) < 6 or header[5].strip().lower() != "voltage":
                sys.exit(f"ir map: {path} has no voltage column")
            for row in reader:
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    sys.exit(f"ir map: unreadable line {reader.line_num} in {path}")
                pins.append((row[0], x, y, volts if ground else supply - volts))
    except OSError as error:
        sys.exit(f"ir map: cannot read {path}: {error.strerror}")
    if not pins:
        sys.exit(f"ir map: {path} holds no voltages")
    return pins


def worst_by_tile(pins, tile, factor=1.0):
    worst = {}
    for _, x, y, drop in pins:
        key = (int(x / tile), int(y / tile))
        worst[key] = max(worst.get(key, 0.0), drop * factor)
    return worst


# PICTURE
class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * width * height)

    def fill(self, left, top, width, height, rgb):
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(left + width, self.width), min(top + height, self.height)
        if right <= left or bottom <= top:
            return
        line = bytes(rgb) * (right - left)
        for y in range(top, bottom):
            start = (y * self.width + left) * 3
            self.pixels[start:start + len(line)] = line

    def outline(self, left, top, width, height, rgb):
        self.fill(left, top, width, 1, rgb)
        self.fill(left, top + height - 1, width, 1, rgb)
        self.fill(left, top, 1, height, rgb)
        self.fill(left + width - 1, top, 1, height, rgb)

    def write_ppm(self, path):
        with open(path, "wb") as file:
            file.write(b"P6\n%d %d\n255\n" % (self.width, self.height))
            file.write(self.pixels)


# Tiles of the die, north up, each drawn in the colour of its worst drop.
def draw_tiles(picture, worst, scale, limit, left=0, top=0, rows=None):
    rows = rows if rows is not None else max(key[1] for key in worst) + 1
    for (tile_x, tile_y), drop in worst.items():
        picture.fill(left + tile_x * scale, top + (rows - 1 - tile_y) * scale, scale, scale, colour(drop / limit))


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

    pins = read_drops(args.voltages, args.supply, args.ground)
    worst = worst_by_tile(pins, args.tile)
    width = max(key[0] for key in worst) + 1
    height = max(key[1] for key in worst) + 1
    limit = args.limit / 100 * args.supply
    picture = Picture(width * args.scale, height * args.scale)
    draw_tiles(picture, worst, args.scale, limit, rows=height)
    picture.write_ppm(args.output)

    peak = max(worst.values())
    print(f"ir map: {len(pins)} pins, worst drop {peak * 1000:.1f} mV ({peak / args.supply * 100:.2f}%), "
          f"red at {limit * 1000:.1f} mV")


if __name__ == "__main__":
    main()
