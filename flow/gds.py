import os
import pya

out = os.path.abspath(out)

views = {"lef": [], "gds": [], "lyt": []}
with open(os.path.join(out, "final_views.txt")) as listing:
    for line in listing:
        kind, path = line.split()
        views[kind].append(path)

# LAYER MAP AND LEF
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder,
# so the LEFs are named here by full path in their place.
technology = pya.Technology()
technology.load(views["lyt"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = views["lef"]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top = layout.top_cell()

# CELL LAYOUTS
# Each standard cell from the DEF is replaced by its drawn layout and stays an instance.
# The SRAM macros have no drawn layout and stay as empty black boxes.
library = pya.Layout()
for path in views["gds"]:
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

masters = set()
for path in views["lef"]:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

replaced = 0
empty = []
for cell in layout.each_cell():
    if cell.name not in masters:
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif cell.name.startswith("fake"):
        cell.clear()
        empty.append(cell.name)
    else:
        raise RuntimeError(f"gds: no layout for cell {cell.name}")

layout.write(os.path.join(out, "final.gds"))
print(f"gds: {replaced} cells from the library, {len(empty)} empty macros ({', '.join(sorted(empty))})")
