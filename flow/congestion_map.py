import os
import re
import struct
import sys
import zlib

def_path, report_path, picture_path = sys.argv[1:4]
lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
scale = 6  # pixels per micron

# DIE AND MACROS
die = None
macros = []
with open(def_path) as layout:
    units = 1000.0
    for line in layout:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("- ") and " fake" in line:
            master = line.split()[2]
            x, y = (float(value) / units for value in re.search(r"\( (-?\d+) (-?\d+) \)", line).groups())
            with open(os.path.join(lef_folder, master + ".lef")) as lef:
                width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups())
            macros.append((x, y, x + width, y + height))
        elif line.startswith("END COMPONENTS"):
            break

# OVERFLOW BY GCELL
overflow = []
text = ""
if os.path.exists(report_path):
    with open(report_path) as report:
        text = report.read()
for tracks, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    overflow.append((int(tracks), float(x0), float(y0), float(x1), float(y1)))

# RASTER
width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for row in range(height)]

def fill(box, colour):
    x0, y0, x1, y1 = (int(value * scale) for value in box)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            row[3 * x:3 * x + 3] = colour

for box in macros:
    fill(box, b"\xc8\xc8\xc8")
for tracks, *box in sorted(overflow):
    shade = max(0, 220 - 60 * tracks)
    fill(box, bytes((255, shade, shade // 2)))

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    picture.write(chunk(b"IEND", b""))
print(f"congestion map: {len(overflow)} gcell edges over capacity, {sum(t for t, *b in overflow)} tracks, {len(macros)} macros")
