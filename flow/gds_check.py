# Reads the hand-off GDS back: its one top cell, that cell's extent and the cells that have no layout
# klayout -zz -r flow/gds_check.py -rd gds=GDS -rd top=NAME -rd out=TEXT

import sys

import pya


# KLayout ends a script with status 0 on sys.exit("text"): a failure prints its reason and exits 1
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)

names = {}
for key in ("gds", "top", "out"):
    if key not in globals():
        fail(f"gds_check: -rd {key}= missing")
    names[key] = globals()[key]

layout = pya.Layout()
layout.read(names["gds"])
tops = [cell.name for cell in layout.top_cells()]
if tops != [names["top"]]:
    fail(f"gds_check: top cells are {tops}, not {names['top']} alone")

top = layout.cell(names["top"])
box = top.dbbox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
with open(names["out"], "w") as output:
    output.write(f"top {top.name}\n")
    output.write(f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    output.write(f"cells {layout.cells()}\n")
    output.write(f"empty {' '.join(empty)}\n")
print(f"gds_check: {top.name} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {len(empty)} empty")
