#!/usr/bin/env python3
"""Compares two GDS files layer by layer and holds the named layers unchanged.

Both files come from the same DEF-to-GDS merge with the same libraries, so we compare them cell by cell:
each cell's own shapes per layer and its list of instances. An instance found in one file only stands
for every shape of the instanced cell, on each of that cell's layers. The differing records then give
windows, and the flat geometry of both files is compared inside those windows only, which yields the
exact XOR area without flattening the chip. --flat compares every layer flat instead.
"""

import argparse
import collections
import os
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

# Exit 1 is kept for a held layer that differs, so a missing module must stop with 2
try:
    import klayout.db as db
except ImportError:
    try:
        import pya as db
    except ImportError:
        print("Error: neither the klayout module nor pya can be imported")
        sys.exit(2)

# sky130 layer names come from the PDK's KLayout layer properties, read at run time
LAYER_PROPERTIES = os.path.join("sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
SHAPE_KINDS = ("box", "polygon", "path", "text", "edge", "edge_pair")


class ReadError(Exception):
    pass


# Layer names
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"layer properties {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        source = node.findtext("source")
        name = node.findtext("name")
        if not source or not name:
            continue
        number = source.split("@")[0]
        layer, _, datatype = number.partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        names[(int(layer), int(datatype))] = name.split(" - ")[0].strip()
    if not names:
        raise ReadError(f"layer properties {path}: no layer with a name and a source")
    return names


def held_layers(selectors, names, present):
    """The layer/datatype pairs that the selectors name: 'li1' takes every purpose, 'li1.pin' one."""
    held = set()
    absent = []
    for selector in selectors:
        chosen = set()
        if "/" in selector:
            layer, _, datatype = selector.partition("/")
            if not (layer.isdigit() and datatype.isdigit()):
                raise ReadError(f"--unchanged: '{selector}' is neither a layer name nor LAYER/DATATYPE")
            chosen.add((int(layer), int(datatype)))
        else:
            for number, name in names.items():
                if name == selector or name.startswith(selector + "."):
                    chosen.add(number)
        if not chosen:
            raise ReadError(f"--unchanged: no layer of the layer map is called '{selector}'")
        if not chosen & present:
            absent.append(selector)
        held |= chosen
    return held, absent


# Reading
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise ReadError(f"{path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise ReadError(f"{path}: no cell {top_name}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise ReadError(f"{path}: top cells are {', '.join(tops)}, not {top_name} alone")
    return layout, top


def multiplicities(layout, top):
    """How often each cell is placed in the flat top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_counts(layout, layers):
    """Flat shape count of each cell on each layer, bottom up."""
    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = collections.Counter()
        for number, layer in layers.items():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            own[number] += shapes.size()
        placed = collections.Counter()
        for instance in cell.each_inst():
            placed[instance.cell_index] += instance.size()
        for child, times in placed.items():
            for number, count in counts[child].items():
                own[number] += count * times
        counts[index] = +own
    return counts


def placements(layout, top, index, cache):
    """Every transformation that places cell index in the top cell."""
    if index == top.cell_index():
        return [db.ICplxTrans()]
    if index not in cache:
        result = []
        for parent in layout.cell(index).each_parent_inst():
            outer = placements(layout, top, parent.parent_cell_index(), cache)
            for inner in parent.child_inst().cell_inst.each_cplx_trans():
                result.extend(trans * inner for trans in outer)
        cache[index] = result
    return cache[index]


# Hierarchical comparison
class Side:
    def __init__(self, label, path, layout, top):
        self.label = label
        self.path = path
        self.layout = layout
        self.top = top
        self.layers = {}
        self.counts = None
        self.multiplicity = None
        self.placement_cache = {}

    def number(self, layer):
        info = self.layout.get_info(layer)
        return (info.layer, info.datatype)


class Differences:
    """Flat shape counts and windows of the records found in one file only, per layer."""

    def __init__(self):
        self.removed = collections.Counter()
        self.added = collections.Counter()
        self.windows = collections.defaultdict(list)
        self.instances = {"before": collections.Counter(), "after": collections.Counter()}
        self.other = []

    def add_boxes(self, side, cell_index, number, box, shapes):
        if side.label == "before":
            self.removed[number] += shapes * side.multiplicity[cell_index]
        else:
            self.added[number] += shapes * side.multiplicity[cell_index]
        for trans in placements(side.layout, side.top, cell_index, side.placement_cache):
            self.windows[number].append(box.transformed(trans))


def compare_hierarchy(before, after):
    differences = Differences()
    state = {"cells": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        state["cells"] = (cell_a, cell_b)

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_only(side_index, kind):
        def handler(shape, properties):
            side = (before, after)[side_index]
            cell = state["cells"][side_index]
            differences.add_boxes(side, cell.cell_index(), state["layer"], shape.bbox(), 1)
        return handler

    def instance_only(side_index):
        def handler(instance, properties):
            side = (before, after)[side_index]
            cell = state["cells"][side_index]
            placed = side.layout.cell(instance.cell_index)
            placed_times = instance.size() * side.multiplicity[cell.cell_index()]
            differences.instances[side.label][placed.name] += placed_times
            for number, count in side.counts[instance.cell_index].items():
                box = instance.bbox_per_layer(side.layout, side.layers[number])
                differences.add_boxes(side, cell.cell_index(), number, box, count * instance.size())
        return handler

    def other(text):
        return lambda *arguments: differences.other.append(text)

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in SHAPE_KINDS:
        setattr(diff, f"on_{kind}_in_a_only", shape_only(0, kind))
        setattr(diff, f"on_{kind}_in_b_only", shape_only(1, kind))
    diff.on_instance_in_a_only = instance_only(0)
    diff.on_instance_in_b_only = instance_only(1)
    diff.on_dbu_differs = other("database units differ")
    diff.on_layer_in_a_only = lambda info: differences.other.append(f"layer {info} in before only")
    diff.on_layer_in_b_only = lambda info: differences.other.append(f"layer {info} in after only")
    same = diff.compare(before.top, after.top, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
    return same, differences


def window_xor(before, after, number, boxes):
    """XOR area, in square database units, and differing texts of the two flat layers inside the
    windows. Outside them both layers are the same, so the figures equal those of a flat comparison."""
    # A text's window is a point, so every window is widened by one unit to keep it in the region
    window = db.Region([box.enlarged(1, 1) for box in boxes])
    window.merge()
    regions = []
    for side in (before, after):
        layer = side.layers.get(number)
        if layer is None:
            regions.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)
        regions.append(db.Region(shapes) & window)
    return (regions[0] ^ regions[1]).area(), text_difference(before, after, number, window)


# Flat comparison
def flat_texts(side, number, window=None):
    texts = collections.Counter()
    layer = side.layers.get(number)
    if layer is None or not any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None)
                                for cell in side.layout.each_cell()):
        return texts
    if window is None:
        iterator = side.top.begin_shapes_rec(layer)
    else:
        iterator = db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, str(text.trans))] += 1
        iterator.next()
    return texts


def text_difference(before, after, number, window=None):
    texts = [flat_texts(side, number, window) for side in (before, after)]
    return sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())


def flat_xor(before, after, number):
    regions = []
    for side in (before, after):
        layer = side.layers.get(number)
        regions.append(db.Region(side.top.begin_shapes_rec(layer)) if layer is not None else db.Region())
    return (regions[0] ^ regions[1]).area(), text_difference(before, after, number)


# Report
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--top", default="bagley_dml")
    parser.add_argument("--unchanged", default="",
                        help="comma-separated layers that must not differ: a name (li1), a name and purpose"
                             " (met1.pin) or LAYER/DATATYPE")
    parser.add_argument("--layer-map", help="KLayout layer properties with the sky130 names"
                                            " (default: the PDK's, under PDK_ROOT)")
    parser.add_argument("--flat", action="store_true", help="compare every layer flat")
    args = parser.parse_args()
    start = time.time()

    layer_map = args.layer_map
    if layer_map is None:
        if not os.environ.get("PDK_ROOT"):
            raise ReadError("PDK_ROOT is not set and no --layer-map is given")
        layer_map = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    names = read_layer_names(layer_map)

    sides = []
    for label, path in (("before", args.before), ("after", args.after)):
        layout, top = read_gds(path, args.top)
        sides.append(Side(label, path, layout, top))
    before, after = sides
    if before.layout.dbu != after.layout.dbu:
        raise ReadError(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
    dbu = before.layout.dbu

    # Both layouts get every layer of either, so that the comparison pairs them
    present = set()
    for side in sides:
        present |= {side.number(layer) for layer in side.layout.layer_indexes()}
    for side in sides:
        side.layers = {number: side.layout.layer(*number) for number in sorted(present)}
    selectors = [word.strip() for word in args.unchanged.split(",") if word.strip()]
    held, absent = held_layers(selectors, names, present)
    read_time = time.time() - start

    for side in sides:
        side.counts = flat_counts(side.layout, side.layers)
        side.multiplicity = multiplicities(side.layout, side.top)
    totals = {side.label: side.counts[side.top.cell_index()] for side in sides}

    rows = []
    if args.flat:
        for number in sorted(present):
            area, texts = flat_xor(before, after, number)
            rows.append((number, None, None, area, texts))
        instances = None
    else:
        same, differences = compare_hierarchy(before, after)
        if differences.other:
            raise ReadError(f"difference that is no shape or instance: {differences.other[0]}")
        changed = set(differences.removed) | set(differences.added)
        if not same and not changed and not any(differences.instances[label] for label in differences.instances):
            raise ReadError("the layouts differ, but no differing shape or instance was reported")
        for number in sorted(present):
            area, texts = (0, 0)
            if number in changed:
                area, texts = window_xor(before, after, number, differences.windows[number])
            rows.append((number, differences.removed[number], differences.added[number], area, texts))
        instances = differences.instances

    # Table
    print(f"GDS layers of {args.top}: before {args.before}, after {args.after}")
    print(f"Compared {'flat' if args.flat else 'by cell and instance, XOR inside the differing windows'},"
          f" database unit {dbu} um, shape counts flat")
    print()
    header = (f"{'Layer':<22} {'GDS':>7} {'Before':>10} {'After':>10} {'Removed':>9} {'Added':>9}"
              f" {'XOR um2':>12} {'Texts':>6}  Result")
    print(header)
    print("-" * len(header))
    failed = []
    differing = 0
    for number, removed, added, area, texts in rows:
        name = names.get(number, "-")
        counts = [totals[label].get(number, 0) for label in ("before", "after")]
        area_um2 = area * dbu * dbu
        if area or texts:
            result = "differs"
            differing += 1
        elif removed or added:
            result = "same geometry"
        else:
            result = "same"
        if number in held:
            result += ", held"
            if area or texts:
                failed.append(name if name != "-" else f"{number[0]}/{number[1]}")
        shown_removed = "-" if removed is None else str(removed)
        shown_added = "-" if added is None else str(added)
        print(f"{name:<22} {number[0]:>3}/{number[1]:<3} {counts[0]:>10} {counts[1]:>10} {shown_removed:>9}"
              f" {shown_added:>9} {area_um2:>12.4f} {texts:>6}  {result}")
    print()
    if instances:
        for label in ("before", "after"):
            top_cells = instances[label].most_common(6)
            if top_cells:
                listed = ", ".join(f"{name} {count}" for name, count in top_cells)
                more = len(instances[label]) - len(top_cells)
                print(f"Instances in {label} only: {sum(instances[label].values())} ({listed}"
                      f"{f', {more} more cells' if more > 0 else ''})")
    if absent:
        print(f"Held layers in neither file: {', '.join(absent)}")
    print(f"gds-layers: {len(rows)} layers, {differing} differ, {len(held & present)} held,"
          f" {len(failed)} held layers differ, {time.time() - start:.1f} s ({read_time:.1f} s reading)")
    if failed:
        print(f"FAIL: held layers differ: {', '.join(failed)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        print(f"Error: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("Error: the comparison stopped")
        sys.exit(2)
