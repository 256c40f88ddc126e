# Read-back of the hand-off GDS
# Run as: klayout -b -r scripts/handoff_gds.py -rd gds=GDS -rd lef=LEF

import re
import sys

import pya


def fail(message):
    print(f"HANDOFF FAIL gds: {message}")
    sys.exit(1)


# Outline from the LEF abstract, which its own read-back holds to the routed DEF
with open(lef) as abstract:
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", abstract.read())
if not size:
    fail(f"no SIZE in {lef}")
width, height = size.groups()

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} does not read: {error}")

tops = layout.top_cells()
if [cell.name for cell in tops] != ["giu"]:
    fail(f"top cells {[cell.name for cell in tops]}, not giu alone")
top = tops[0]

box = top.dbbox()
expected = pya.DBox(0, 0, float(width), float(height))
if box.empty() or (abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3
                           or abs(box.right - expected.right) > 1e-3 or abs(box.top - expected.top) > 1e-3):
    fail(f"the top cell spans {box}, the outline is {expected}")
print(f"gds: top cell giu, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"{len(layout.layer_indexes())} layers")

# Nothing of the block in the notch, which starts at a third of the width from the east and half the height
notch = pya.DBox(float(width) * 2 / 3 + 0.001, float(height) / 2 + 0.001, float(width), float(height))
notch_region = pya.Region(notch.to_itype(layout.dbu))
found = 0
for layer in layout.layer_indexes():
    inside = pya.Region(top.begin_shapes_rec_overlapping(layer, notch)) & notch_region
    if not inside.is_empty():
        found += 1
        print(f"gds: layer {layout.get_info(layer)} has shapes in the notch")
if found:
    fail(f"{found} layers have shapes in the notch")
print("gds: no shape in the notch")

# The kit's memories have no layout, so their cells stay empty for the chip's merge to fill
for name, count in (("fakeram_256x128", 16), ("fakeregfile_128x64", 2)):
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
    placed = sum(1 for _ in cell.each_parent_inst())
    if placed != count:
        fail(f"{placed} instances of {name}, the design has {count}")
    state = "empty" if cell.bbox().empty() else "with layout"
    print(f"gds: {placed} instances of {name}, {state}")
print("HANDOFF PASS gds")
