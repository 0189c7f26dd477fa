# Mesquite marked-cell picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, prefix, image_file = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 800

# With a changed net list and a spare use table, mark the used spares and the changed nets' wires instead
changed = set()
used = set()
if len(sys.argv) > 7:
    changed = {name.replace("\\", "") for name in open(sys.argv[6]).read().split()}
    for line in open(sys.argv[7]):
        if not line.startswith("#") and line.split() and line.split()[0] != "-":
            used.add(line.split()[0])
    if not changed or not used:
        sys.exit("cell_image: the changed net list or the spare use table is empty")

# Find the marked cells, and the changed nets' wire segments, in the DEF
units = None
places = []
segments = []
text = open(def_file).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    units = int(match.group(1))
# With the prefix "gate", mark the register clock gates and, as wires, the SRAM clock gates
gate_places = []
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    name = match.group(1).replace("\\", "")
    master = match.group(2)
    location = (int(match.group(3)), int(match.group(4)))
    if prefix == "gate":
        if master.startswith("ICG") and ".u_clock_gate." in name:
            gate_places.append(location)
        elif master.startswith("ICG"):
            places.append(location)
    elif (used and name in used) or (not used and name.startswith(prefix + "_")):
        places.append(location)
for x, y in gate_places:
    segments.append((x - 1500, y, x + 1500, y))
    segments.append((x, y - 1500, x, y + 1500))
if changed:
    start = text.index("\nNETS ")
    for entry in re.finditer(r"\n    - (\S+) (.*?);", text[start:text.index("\nEND NETS", start)], re.S):
        if entry.group(1).replace("\\", "") not in changed:
            continue
        for x1, y1, x2, y2 in re.findall(r"M\d \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry.group(2)):
            segments.append((int(x1), int(y1), int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2)))
if units is None or not places or (changed and not segments) or (prefix == "gate" and not gate_places):
    sys.exit(f"cell_image: no units, no marked cells or no changed wires in {def_file}")

# Show the signal metals faintly and each new cell as a solid 2 um square
layers = [("M2", 20, 0xb0d0f0), ("M3", 30, 0xb0e0c8), ("M4", 40, 0xe0e0a8),
          ("M5", 50, 0xf0d0b0), ("M6", 60, 0xe8b0b0), ("M7", 70, 0xd8b8e8)]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker = layout.layer(255, 0)
for x, y in places:
    x_um, y_um = x / units, y / units
    top.shapes(marker).insert(db.DBox(x_um - 1.0, y_um - 1.0, x_um + 1.0, y_um + 1.0))
wires = layout.layer(254, 0)
for x1, y1, x2, y2 in segments:
    path = db.DPath([db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y2 / units)], 0.4)
    top.shapes(wires).insert(path)
view.clear_layers()
for name, number, color in layers + [("ECO wires", 254, 0x0040d0), ("ECO", 255, 0xd00000)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if number >= 254 else 1
    view.insert_layer(view.end_layers(), node)

# Write the picture at the die's aspect ratio
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image_file, width, height)
print(f"cell_image: {len(places)} cells and {len(segments)} wire segments marked, written {image_file} ({width} x {height})")
