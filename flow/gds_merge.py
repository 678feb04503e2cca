# GDS of the routed layout: the DEF read through the platform's layer map, with the cells' and the bank
# macro's own GDS in place of their LEF abstracts.
# klayout -zz -r flow/gds_merge.py -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="A.lef B.lef"
#   -rd gds="A.gds B.gds" -rd top=NAME

import sys

import pya


# KLayout ends a script with status 0 on sys.exit("text"): a failure prints its reason and exits 1
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)

names = {}
for key in ("def", "out", "tech", "lefs", "gds", "top"):
    if key not in globals():
        fail(f"gds_merge: -rd {key}= missing")
    names[key] = globals()[key]

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
# LEF paths are given in full: the technology's own are relative to the DEF's folder, and a DEF read
# from elsewhere would then lose its vias with only a warning.
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(names["def"], options)
top = layout.cell(names["top"])
if top is None:
    fail(f"gds_merge: no cell {names['top']} in {names['def']}")

# Each cell that the DEF placed takes its drawn layout from the GDS libraries
placed = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
found = set()
for library_file in names["gds"].split():
    library = pya.Layout()
    library.read(library_file)
    for library_cell in library.each_cell():
        if library_cell.name not in placed or library_cell.name in found:
            continue
        target = layout.cell(library_cell.name)
        target.clear()
        target.copy_tree(library_cell)
        found.add(library_cell.name)

# Via cells that the DEF reader makes have no GDS of their own
missing = sorted(name for name in placed - found if not name.startswith("VIA_"))
if missing:
    fail(f"gds_merge: no GDS for {len(missing)} cells, the first {missing[:5]}")

# Top-level pin shapes are copied from the pin datatype (16) to drawing (20), so that the wires of the
# chip top join them
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, 20)
    region = pya.Region(top.shapes(layer_index))
    top.shapes(drawing).insert(region)
    copied += region.count()

layout.write(names["out"])
print(f"gds_merge: {len(found)} cells from GDS, {copied} pin shapes copied to drawing, wrote {names['out']}")
