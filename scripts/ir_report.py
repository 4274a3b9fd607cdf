#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import textwrap

from ir_map import Picture, colour, draw_tiles, read_drops, worst_by_tile

# DIGITS
# A 3 x 5 bitmap font for the point numbers and the scale, so that no font need be installed.
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111",
}


def write_text(picture, left, top, text, size=2, rgb=(0, 0, 0)):
    for index, char in enumerate(text):
        for bit, on in enumerate(GLYPHS[char]):
            if on == "1":
                picture.fill(left + (index * 4 + bit % 3) * size, top + bit // 3 * size, size, size, rgb)


def text_width(text, size=2):
    return (len(text) * 4 - 1) * size


def fail(message):
    sys.exit(f"ir report: {message}")


# LAYOUT
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


# Die and macro outlines in um: (name, master, x, y, width, height).
def read_layout(path, sizes):
    units = die = None
    macros = []
    statement = ""
    in_components = ended = False
    try:
        with open(path) as file:
            for line in file:
                if not in_components:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        die = [float(value) for value in re.findall(r"-?\d+", line)]
                    elif line.startswith("COMPONENTS"):
                        in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    ended = True
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement, re.S)
                statement = ""
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name.replace("\\", ""), master, float(x), float(y), width, height))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ValueError, IndexError):
        fail(f"unreadable header line in {path}")
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_components:
        fail(f"{path} has no COMPONENTS")
    if not ended:
        fail(f"{path} ends inside its COMPONENTS")
    if not macros:
        fail(f"no macro of the LEF files is placed in {path}")
    macros = [(name, master, x / units, y / units, width, height) for name, master, x, y, width, height in macros]
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, macros


# NEAREST UNIT OR MACRO
# A unit is the first two u_ levels of an instance name (u_front.u_aligner). Most cells are
# renamed by synthesis, so the named ones, chiefly the registers, stand for their area.
def unit_of(instance):
    levels = []
    for level in instance.replace("\\", "").split("."):
        if not level.startswith("u_") or len(levels) == 2:
            break
        levels.append(level)
    return ".".join(levels)


class Units:
    def __init__(self, pins, cell=10.0):
        self.cell = cell
        self.buckets = {}
        for instance, x, y, _ in pins:
            unit = unit_of(instance)
            if unit:
                self.buckets.setdefault((int(x // cell), int(y // cell)), []).append((x, y, unit))

    def near(self, x, y, radius):
        counts = {}
        reach = int(math.ceil(radius / self.cell))
        for bucket_x in range(int(x // self.cell) - reach, int(x // self.cell) + reach + 1):
            for bucket_y in range(int(y // self.cell) - reach, int(y // self.cell) + reach + 1):
                for pin_x, pin_y, unit in self.buckets.get((bucket_x, bucket_y), []):
                    if (pin_x - x) ** 2 + (pin_y - y) ** 2 <= radius ** 2:
                        counts[unit] = counts.get(unit, 0) + 1
        return max(counts, key=counts.get) if counts else None


def macro_distance(macro, x, y):
    _, _, left, bottom, width, height = macro
    dx = max(left - x, 0.0, x - left - width)
    dy = max(bottom - y, 0.0, y - bottom - height)
    return math.hypot(dx, dy)


def describe(x, y, macros, units, radius):
    distance, macro = min((macro_distance(macro, x, y), macro) for macro in macros)
    if distance <= 1.0:
        return f"macro ``{macro[0]}`` ({macro[1]})"
    unit = units.near(x, y, radius) or units.near(x, y, 4 * radius)
    text = f"``{unit}`` cells" if unit else "cells with no unit name"
    if distance <= radius:
        text += f", {distance:.0f} um from ``{macro[0]}``"
    return text


# WORST POINTS
# The worst pins, each at least spacing um from every one taken before it, so that one hot
# spot does not fill the table.
def worst_points(pins, count, spacing):
    taken = []
    for instance, x, y, drop in sorted(pins, key=lambda pin: pin[3], reverse=True):
        if all((x - other[1]) ** 2 + (y - other[2]) ** 2 >= spacing ** 2 for other in taken):
            taken.append((instance, x, y, drop))
            if len(taken) == count:
                break
    return taken


# MAPS
SCALE = 3
MARGIN = 8
BAR = 10


def draw_map(path, pins, points, factor, full_scale, die_width, die_height, macros, tile):
    columns = int(math.ceil(die_width / tile))
    rows = int(math.ceil(die_height / tile))
    map_width, map_height = columns * SCALE, rows * SCALE
    picture = Picture(map_width + 2 * MARGIN, map_height + 3 * MARGIN + BAR + 12)
    draw_tiles(picture, worst_by_tile(pins, tile, factor), SCALE, full_scale, MARGIN, MARGIN, rows)

    def column(x):
        return MARGIN + int(x / tile * SCALE)

    def row(y):
        return MARGIN + map_height - int(y / tile * SCALE)

    # Macros in the colour of the drop at their own supply pin
    names = {macro[0] for macro in macros}
    macro_drops = {}
    for instance, _, _, drop in pins:
        name = instance.replace("\\", "")
        if name in names:
            macro_drops[name] = max(macro_drops.get(name, 0.0), drop * factor)
    for name, _, x, y, width, height in macros:
        left, top = column(x), row(y + height)
        right, bottom = column(x + width), row(y)
        if name in macro_drops:
            picture.fill(left, top, right - left, bottom - top, colour(macro_drops[name] / full_scale))
        picture.outline(left, top, right - left, bottom - top, (60, 60, 60))

    # Numbered worst points
    for number, (_, x, y, _) in enumerate(points, 1):
        center_x, center_y = column(x), row(y) - 1
        picture.outline(center_x - 3, center_y - 3, 7, 7, (0, 0, 0))
        label = str(number)
        label_x = center_x + 5 if center_x + 5 + text_width(label) < MARGIN + map_width else center_x - 5 - text_width(label)
        picture.fill(label_x - 1, center_y - 6, text_width(label) + 2, 12, (255, 255, 255))
        write_text(picture, label_x, center_y - 5, label)

    # Scale in mV, red at the limit
    bar_top = MARGIN * 2 + map_height
    for offset in range(map_width):
        picture.fill(MARGIN + offset, bar_top, 1, BAR, colour(offset / (map_width - 1)))
    picture.outline(MARGIN, bar_top, map_width, BAR, (60, 60, 60))
    step = 5 if full_scale * 1000 > 10 else 1
    for millivolts in range(0, int(full_scale * 1000) + 1, step):
        tick = MARGIN + round(millivolts / 1000 / full_scale * (map_width - 1))
        picture.fill(tick, bar_top + BAR, 1, 3, (0, 0, 0))
        label = str(millivolts)
        write_text(picture, min(max(tick - text_width(label) // 2, 0), picture.width - text_width(label)),
                   bar_top + BAR + 4, label)
    picture.write_ppm(path)


# TABLES
def list_table(lines, widths, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", action="append", default=[], metavar="NET=CSV", help="voltage file of a power net")
    parser.add_argument("--ground", action="append", default=[], metavar="NET=CSV", help="voltage file of a ground net")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die and the macro placements")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="folder for the maps (PPM) and ir_report.rst")
    parser.add_argument("--run", default="", help="name of the run, for the text")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--factor", type=float, default=1.25, help="power scale of the second map")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit at the scaled power (percent of supply)")
    parser.add_argument("--points", type=int, default=10, help="worst points a rail")
    parser.add_argument("--spacing", type=float, default=10.0, help="least distance between two points (um)")
    parser.add_argument("--radius", type=float, default=10.0, help="reach of the unit search (um)")
    parser.add_argument("--tile", type=float, default=2.0, help="map tile (um)")
    args = parser.parse_args()

    rails = []
    for option, ground in ((args.power, False), (args.ground, True)):
        for value in option:
            net, _, path = value.partition("=")
            if not net or not path:
                fail(f"'{value}' is not NET=CSV")
            rails.append((net, path, ground))
    if not rails:
        fail("no voltage file given")

    sizes = read_macro_sizes(args.lef)
    die_width, die_height, macros = read_layout(args.layout, sizes)
    os.makedirs(args.out, exist_ok=True)
    full_scale = args.limit / 100 * args.supply
    factor_text = f"{args.factor:g}"
    run = f"run {args.run}" if args.run else "the layout"

    lines = ["Static IR drop", "--------------", ""]
    lines += textwrap.wrap(f"Written by scripts/ir_report.py (make ir-report) from the sign-off's voltage files of {run}.",
                           95) + [""]
    lines += textwrap.wrap(
        f"These are the drops of each rail of {run} under the power virus, read from the sign-off's voltage "
        f"files, with the {len(macros)} macros placed as in the final DEF. Static drop is linear in the cell "
        f"currents, so the figures at {factor_text} times the virus power are those at the virus power times "
        f"{factor_text}. The limit is {args.limit:g}% of {args.supply:g} V ({full_scale * 1000:.1f} mV) at "
        f"{factor_text} times.", 95) + [""]
    summary = []
    point_tables = []
    over = []
    for net, path, ground in rails:
        pins = read_drops(path, args.supply, ground)
        points = worst_points(pins, args.points, args.spacing)
        units = Units(pins)
        peak = points[0][3]
        scaled = peak * args.factor
        stem = net.lower()
        draw_map(os.path.join(args.out, f"ir_{stem}.ppm"), pins, points, 1.0, full_scale,
                 die_width, die_height, macros, args.tile)
        draw_map(os.path.join(args.out, f"ir_{stem}_{round(args.factor * 100)}.ppm"), pins, points, args.factor,
                 full_scale, die_width, die_height, macros, args.tile)
        print(f"ir report: {net} worst {peak * 1000:.1f} mV ({peak / args.supply * 100:.2f}%) at the virus power, "
              f"{scaled * 1000:.1f} mV ({scaled / args.supply * 100:.2f}%) at {factor_text} times, "
              f"limit {args.limit:g}%")
        if scaled > full_scale:
            over.append(net)
        summary.append([net, f"{peak * 1000:.1f} mV ({peak / args.supply * 100:.2f}%)",
                        f"{scaled * 1000:.1f} mV ({scaled / args.supply * 100:.2f}%)",
                        f"{full_scale * 1000:.1f} mV ({args.limit:g}%)",
                        f"{(full_scale - scaled) * 1000:.1f} mV"])
        rows = []
        for number, (_, x, y, drop) in enumerate(points, 1):
            rows.append([str(number), f"{x:.1f}, {y:.1f}", f"{drop * 1000:.1f} ({drop / args.supply * 100:.2f}%)",
                         f"{drop * args.factor * 1000:.1f} ({drop * args.factor / args.supply * 100:.2f}%)",
                         describe(x, y, macros, units, args.radius)])
        point_tables.append((net, stem, rows))

    list_table(lines, [10, 22, 22, 24, 22],
               ["rail", "worst drop at the virus power", f"at {factor_text} times", "limit", "margin"], summary)
    for net, stem, rows in point_tables:
        title = f"{net} worst points"
        lines += [title, "~" * len(title), ""]
        lines += textwrap.wrap(
            f"The {len(rows)} worst pins of {net}, each at least {args.spacing:g} um from the others, are numbered "
            f"as on the maps. The nearest unit is the one with the most named instances within {args.radius:g} um.",
            95) + [""]
        list_table(lines, [5, 17, 17, 17, 44],
                   ["point", "location (um)", "drop (mV) at the virus power", f"drop (mV) at {factor_text} times",
                    "nearest macro or unit"], rows)
        for suffix, text in (("", "the virus power"), (f"_{round(args.factor * 100)}", f"{factor_text} times the virus power")):
            lines += [f".. image:: ir_{stem}{suffix}.png",
                      f"   :alt: {net} drop at {text}, red at {full_scale * 1000:.1f} mV, scale in mV", ""]
    with open(os.path.join(args.out, "ir_report.rst"), "w") as file:
        file.write("\n".join(lines))

    if over:
        fail(f"{', '.join(over)} over {args.limit:g}% at {factor_text} times the virus power")


if __name__ == "__main__":
    main()
