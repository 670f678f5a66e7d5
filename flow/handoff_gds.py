"""Read-back of a level's GDS: top cell, outline, empty cells and the notch."""
import sys

import klayout.db as db

gds_file, design = sys.argv[1:3]
outline_layer = db.LayerInfo(235, 0)

layout = db.Layout()
layout.read(gds_file)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"FAIL gds: top cells {tops}, expected {design} alone")
top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"GDS: top cell {design}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
      f"database unit {layout.dbu} um")
print(f"GDS: cells without shapes: {', '.join(empty) if empty else 'none'}")

# Outline and notch
outline_index = layout.find_layer(outline_layer)
if outline_index is None:
    sys.exit(f"FAIL gds: no outline on {outline_layer}")
outline = db.Region(top.begin_shapes_rec(outline_index)).merged()
if outline.count() != 1:
    sys.exit(f"FAIL gds: {outline.count()} outline polygons on {outline_layer}")
polygon = next(iter(outline.each()))
box = outline.bbox()
notch = db.Region(box) - outline
print(f"GDS: outline {polygon.num_points()} corners, bounding box {box.to_dtype(layout.dbu)}, "
      f"notch {notch.area() * layout.dbu ** 2:.1f} um2")

# Shapes that reach into the notch, layer by layer. The notch belongs to
# the chip, so a shape there fails on any layer, of the kit or not. A label
# counts where it stands inside the notch.
if notch.is_empty():
    sys.exit("FAIL gds: the outline leaves no notch")
inner = notch.sized(-1)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    found = db.Region(top.begin_shapes_rec_touching(index, notch.bbox())) & notch
    if not found.is_empty():
        failures.append(f"{info} covers {found.area() * layout.dbu ** 2:.1f} um2 of the notch")
    labels = db.Texts(top.begin_shapes_rec_touching(index, notch.bbox())).interacting(inner)
    if not labels.is_empty():
        failures.append(f"{info} has {labels.count()} labels in the notch")

for failure in failures:
    print(f"FAIL gds: {failure}")
if failures:
    sys.exit(1)
print(f"PASS gds: one top cell, an outline with a notch, and no shape in the notch on any of {len(layout.layer_indexes())} layers")
