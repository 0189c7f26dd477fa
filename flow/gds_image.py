# Mesquite routed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Show the signal metals of the platform's layer map, hatched so that each shows through the ones above
# M1 rails and the M8 and M9 straps would cover everything at this scale, so they stay hidden.
layers = [
    ("M2", 20, 0x40a0e0), ("M3", 30, 0x40c080), ("M4", 40, 0xc0c040),
    ("M5", 50, 0xe09040), ("M6", 60, 0xd05050), ("M7", 70, 0xa050c0),
]

# Load the layout with every level of its hierarchy
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for name, number, color in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# Write the picture at the die's aspect ratio
box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image_file, width, height)
print(f"gds_image: written {image_file} ({width} x {height}) from {gds_file}")
