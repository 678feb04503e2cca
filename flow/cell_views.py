# Run-time copy of the kit's merged cell LEF for the layout flow, with the contacts (mcon) that a
# cell's GDS holds inside it and its LEF leaves out added as obstructions on the mcon layer.
#
# Some cells join a pin's li1 to its met1 through an mcon that the LEF does not draw: in the GDS of
# sdfstp_1 one sits at (6.64, 1.445) under SET_B. The router then may set its own li1-to-met1 via
# beside it, and the two cuts merge into one mcon longer than 0.17 um (rule ct.1_b). As an
# obstruction the hidden cut keeps the router's cuts at the mcon spacing. Cuts on the supply rails
# (centred on the cell's bottom or top edge) lie under the rails' met1 and are left as they are.
#
# Run by KLayout: klayout -zz -r cell_views.py -rd lef=KIT.lef -rd gds=KIT.gds -rd out=OUT.lef

import re
import sys

import klayout.db as db


# KLayout ends a script with status 0 on sys.exit("text"): a failure prints its reason and exits 1
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)

MCON = (67, 44)


def hidden_cuts(layout, name, body):
    cell = layout.cell(name)
    if cell is None:
        return []
    listed = set()
    for block in re.findall(r"LAYER mcon ;\s*((?:RECT[^;]*;\s*)+)", body):
        for rect in re.findall(r"RECT ([-\d.\s]+);", block):
            listed.add(tuple(round(float(value), 3) for value in rect.split()))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if size is None:
        fail(f"cell_views.py: {name} has no SIZE")
    height = float(size.group(2))
    layer = layout.find_layer(*MCON)
    cuts = set()
    if layer is not None:
        for shape in cell.shapes(layer).each():
            box = shape.bbox().to_dtype(layout.dbu)
            cut = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            middle = (cut[1] + cut[3]) / 2
            if abs(middle) < 0.01 or abs(middle - height) < 0.01 or cut in listed:
                continue
            cuts.add(cut)
    return sorted(cuts)


def with_obstructions(name, body, cuts):
    lines = "".join(f"      RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;\n"
                    for left, bottom, right, top in cuts)
    block = "    LAYER mcon ;\n" + lines
    if re.search(r"^  OBS\s*$", body, re.MULTILINE):
        return re.sub(r"^(  OBS\s*\n)", lambda match: match.group(1) + block, body, count=1,
                      flags=re.MULTILINE)
    return body.rstrip("\n") + "\n  OBS\n" + block + "  END\n"


def main():
    text = open(lef).read()
    layout = db.Layout()
    layout.read(gds)
    changed = []

    def patch(match):
        name, body = match.group(1), match.group(2)
        cuts = hidden_cuts(layout, name, body)
        if not cuts:
            return match.group(0)
        changed.append((name, len(cuts)))
        return f"MACRO {name}\n{with_obstructions(name, body, cuts)}\nEND {name}"

    result = re.sub(r"MACRO (\S+)\n(.*?)\nEND \1\b", patch, text, flags=re.DOTALL)
    if not changed:
        fail("cell_views.py: no cell has a hidden mcon; the kit's views are not as expected")
    with open(out, "w") as file:
        file.write(result)
    print(f"{out}: mcon obstructions added to {len(changed)} cells, "
          f"{sum(count for _, count in changed)} cuts: "
          + ", ".join(f"{name} {count}" for name, count in changed))


main()
