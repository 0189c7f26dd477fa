# Mesquite marked-cell picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, prefix, image_file = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 800

# Find the new cells in the DEF
units = None
places = []
for line in open(def_file):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = re.match(rf"\s*- ({re.escape(prefix)}_\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if match:
        places.append((int(match.group(2)), int(match.group(3))))
if units is None or not places:
    sys.exit(f"cell_image: no units or no {prefix}_ cells in {def_file}")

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
view.clear_layers()
for name, number, color in layers + [("ECO", 255, 0xd00000)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if number == 255 else 1
    view.insert_layer(view.end_layers(), node)

# Write the picture at the die's aspect ratio
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image_file, width, height)
print(f"cell_image: {len(places)} {prefix}_ cells marked, written {image_file} ({width} x {height})")
