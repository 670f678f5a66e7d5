"""Take the DEF's placement blockages out of a merged GDS."""
import re
import sys

import klayout.db as db

gds_in, def_file, properties_file, gds_out = sys.argv[1:5]


def census(layout):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(cell.shapes(index).size() for cell in layout.each_cell())
    return counts


# Placement blockages of the DEF, in micrometres
with open(def_file) as text:
    definition = text.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M).group(1))
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", definition, re.M | re.S)
blockages = []
if section:
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        x0, y0, x1, y1 = (int(value) / units for value in match.groups())
        blockages.append(db.DBox(x0, y0, x1, y1))
print(f"DEF: {len(blockages)} placement blockages")

# Layers of the kit, as its layer properties name them
kit_layers = set()
with open(properties_file) as properties:
    for match in re.finditer(r"<source>(\d+)/(\d+)@", properties.read()):
        kit_layers.add((int(match.group(1)), int(match.group(2))))

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
before = census(layout)
expected = db.Region([box.to_itype(layout.dbu) for box in blockages]).merged()

# The blockages land on a layer that the GDS writer numbers itself, so it
# is found by its shapes. Any other layer outside the kit stops the step.
removed = []
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) in kit_layers:
        continue
    shapes = db.Region(top.begin_shapes_rec(index)).merged()
    if blockages and not (shapes ^ expected).is_empty():
        sys.exit(f"FAIL gds: {info} is not a layer of the kit and does not hold the DEF's placement blockages")
    if not blockages:
        sys.exit(f"FAIL gds: {info} is not a layer of the kit, and the DEF has no placement blockages")
    layout.delete_layer(index)
    removed.append(info)
if blockages and not removed:
    sys.exit("FAIL gds: no layer holds the DEF's placement blockages")
layout.write(gds_out)

# Shape count of every layer, before and after, and the written file
# compared with the layout in memory
written = db.Layout()
written.read(gds_out)
after = census(written)
for key in sorted(set(before) | set(after)):
    print(f"GDS: {key[0]}/{key[1]} {before.get(key, 0)} shapes before, {after.get(key, 0)} after")
difference = db.LayoutDiff()
if not difference.compare(layout, written):
    sys.exit("FAIL gds: the written GDS differs from the layout without the blockages")
changed = [key for key in set(before) | set(after) if before.get(key, 0) != after.get(key, 0)]
if sorted(changed) != sorted((info.layer, info.datatype) for info in removed):
    sys.exit(f"FAIL gds: shape counts changed on {sorted(changed)}")
print(f"PASS gds: removed {', '.join(str(info) for info in removed) or 'nothing'}, "
      f"every other layer unchanged ({len(after)} layers, {written.cells()} cells)")
