# Mesquite mask list

import os
import re
import sys

import pya

# Name the GDS layers from the platform's layer properties
# Labels and pin shapes make no mask of their own, so only drawing layers are compared, with any layer that has no name.
properties = open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")).read()
names = {}
for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)<.*?<source>(\d+)/(\d+)@", properties, re.S):
    names[(int(layer), int(datatype))] = name.strip()


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"mask_list: missing {path}")
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"mask_list: no top cell in {path}")
    return layout, top


before_layout, before_top = read(before)
after_layout, after_top = read(after)
print(f"mask_list: {before} against {after}")

# Compare every layer flat, in the hierarchical engine
layers = set()
for layout in (before_layout, after_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
store = pya.DeepShapeStore()
rows = []
for layer, datatype in sorted(layers):
    name = names.get((layer, datatype), f"{layer}/{datatype}")
    if not name.endswith("drawing") and (layer, datatype) in names:
        continue
    regions = []
    for layout, top in ((before_layout, before_top), (after_layout, after_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before_layout.dbu * before_layout.dbu
    count = difference.count()
    rows.append((name, layer, datatype, count, area))
    print(f"mask_list: {name:<20} {layer:>3}/{datatype:<3} {'differs' if count else 'same':<8} {count:>8} shapes {area:10.4f} um2")

# Write the masks to re-make
changed = [row for row in rows if row[3]]
with open(output, "w") as handle:
    handle.write(f"# Layers whose shapes differ between {os.path.basename(before)} and {os.path.basename(after)}, written by flow/mask_list.py by a flat XOR of each drawing layer\n")
    handle.write("# layer gds differing_shapes xor_area_um2\n")
    for name, layer, datatype, count, area in changed:
        handle.write(f"{name.replace(' drawing', '')} {layer}/{datatype} {count} {area:.4f}\n")
print(f"mask_list: {len(changed)} of {len(rows)} drawing layers differ, written {output}")
