#!/usr/bin/env python3
"""Nets whose routed wiring differs between two DEFs of one design, each with the likely cause."""

import argparse
import json
import math
import re
import sys

CLASSES = ("pin", "new", "near", "antenna", "far")
DISTANCE_EDGES = (0.0, 20.0, 50.0, 100.0, 200.0, 500.0, 1000.0, 2000.0)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"PROPERTYDEFINITIONS", "UNITS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"}


class DefError(Exception):
    pass


def tokens_of(path):
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            for token in line.split():
                if token.startswith("#"):
                    break
                yield number, token


def statements(path, sections, required):
    """Yields (section, statement tokens, line) for the named sections, and the header's statements."""
    section = None
    words = []
    start = 0
    seen = set()
    for number, token in tokens_of(path):
        if not words:
            start = number
        if section is None and not words and token in sections:
            section = token
            seen.add(token)
            words = [token]
            continue
        words.append(token)
        if token != ";":
            if len(words) == 2 and words[0] == "END":
                if words[1] == section:
                    section = None
                words = []
            continue
        if section is None:
            yield None, words, start
        elif words[0] != section:
            yield section, words, start
        words = []
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    for name in required:
        if name not in seen:
            raise DefError(f"{path}: no {name} section")


# Technology and cell views

def read_lefs(paths):
    routing_layers = set()
    via_layers = {}
    sizes = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        block = None
        name = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] in NAMED_BLOCKS and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "VIA":
                            via_layers[name] = []
                    elif words[0] in PLAIN_BLOCKS:
                        block, name = words[0], words[0]
                    continue
                if words[0] == "END" and words[1:2] == [name]:
                    block = None
                elif block == "LAYER" and words[0] == "TYPE" and words[1] == "ROUTING":
                    routing_layers.add(name)
                elif block == "VIA" and words[0] == "LAYER":
                    via_layers[name].append(words[1])
                elif block == "VIA" and words[0] == "LAYERS":
                    via_layers[name].extend(words[1:4])
                elif block == "MACRO" and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not routing_layers:
        raise DefError("no routing layer in the LEF files (the technology LEF is needed)")
    return routing_layers, via_layers, sizes


# One DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.vias = {}
        self.nets = {}
        self.wiring = {}


def parse_point(words, index, last):
    if words[index] != "(":
        raise DefError(f"point expected, found {words[index]}")
    values = []
    index += 1
    while words[index] != ")":
        values.append(words[index])
        index += 1
    if len(values) not in (2, 3):
        raise DefError(f"point of {len(values)} values")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = None
    if len(values) == 3:
        extension = last[2] if values[2] == "*" else int(values[2])
    return (x, y, extension), index + 1


def parse_wiring(words, index, layout, technology, elements):
    """Reads the paths of one + ROUTED (or FIXED, COVER) group into elements; returns the next index."""
    routing_layers, via_layers = technology
    layer = words[index]
    index += 1
    point = None
    rule = ""
    mask = ""
    pending_via = None
    while index < len(words) and words[index] not in ("+", ";"):
        word = words[index]
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            point = None
            rule = ""
            mask = ""
            pending_via = None
        elif word == "TAPER":
            rule = "TAPER"
            index += 1
        elif word == "TAPERRULE":
            rule = "TAPERRULE " + words[index + 1]
            index += 2
        elif word == "STYLE":
            rule += " STYLE " + words[index + 1]
            index += 2
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "(":
            new_point, index = parse_point(words, index, point or (0, 0, None))
            if pending_via is not None:
                layer = other_layer(pending_via, layer, layout, routing_layers, via_layers)
                pending_via = None
            if point is not None:
                ends = sorted([(point[0], point[1], point[2]), new_point],
                              key=lambda end: (end[0], end[1]))
                elements.add(("W", layer, ends[0][0], ends[0][1], ends[0][2],
                              ends[1][0], ends[1][1], ends[1][2], rule, mask))
            point = new_point
            mask = ""
        elif word == "RECT":
            values = words[index + 2:index + 6]
            if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                raise DefError("RECT without a point or four offsets")
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            elements.add(("R", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, mask))
            index += 7
            mask = ""
        elif word == "VIRTUAL":
            point, index = parse_point(words, index + 1, point or (0, 0, None))
        else:
            if point is None:
                raise DefError(f"via {word} without a point")
            if word not in layout.vias and word not in via_layers:
                raise DefError(f"{word} is neither a keyword nor a via of the DEF's VIAS or the LEF files")
            index += 1
            orient = ""
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            array = ""
            if index < len(words) and words[index] == "DO":
                array = " ".join(words[index + 1:index + 8])
                index += 8
            elements.add(("V", word, point[0], point[1], orient, array, mask))
            mask = ""
            pending_via = word
    return index


def other_layer(via, layer, layout, routing_layers, via_layers):
    layers = layout.vias.get(via) or via_layers.get(via)
    metals = [name for name in layers if name in routing_layers]
    if len(metals) != 2 or layer not in metals:
        raise DefError(f"via {via} ({' '.join(layers)}) does not join {layer} to another routing layer")
    return metals[1] if metals[0] == layer else metals[0]


def parse_net(words, layout, technology, keep):
    name = words[1]
    pins = set()
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            raise DefError(f"net {name}: pin group without instance and pin")
        pins.add((words[index + 1], words[index + 2]))
        index = end + 1
    elements = set()
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise DefError(f"net {name}: unexpected {words[index]}")
        keyword = words[index + 1]
        if keyword in ("SUBNET", "SHIELDNET", "VPIN"):
            raise DefError(f"net {name}: {keyword} is not read")
        if keyword in ROUTE_KEYWORDS:
            index = parse_wiring(words, index + 2, layout, technology, elements)
        else:
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
    # Python salts string hashes per process, so digests are only compared within one run
    digest = hash(frozenset(elements))
    layout.nets[name] = (frozenset(pins), digest, len(elements))
    if keep(name, digest):
        layout.wiring[name] = elements


def read_def(path, technology, keep):
    layout = Layout(path)
    for section, words, line in statements(path, ("VIAS", "COMPONENTS", "NETS"), ("COMPONENTS", "NETS")):
        try:
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
            elif section == "COMPONENTS":
                place = words.index("+", 3) if "+" in words else None
                location = None
                while place is not None:
                    if words[place + 1] in ("PLACED", "FIXED", "COVER"):
                        location = (int(words[place + 3]), int(words[place + 4]), words[place + 6])
                        break
                    place = words.index("+", place + 1) if "+" in words[place + 1:] else None
                layout.components[words[1]] = (words[2], location)
            elif section == "VIAS":
                layers = []
                for index, word in enumerate(words):
                    if word == "LAYERS":
                        layers = words[index + 1:index + 4]
                        break
                    if word in ("RECT", "POLYGON") and words[index + 1] not in layers:
                        layers.append(words[index + 1])
                layout.vias[words[1]] = layers
            elif section == "NETS":
                parse_net(words, layout, technology, keep)
        except (DefError, IndexError, ValueError) as error:
            raise DefError(f"{path}:{line}: {section or 'header'} statement not read ({error or 'cut short'})")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


# Geometry in database units

def element_box(element):
    kind = element[0]
    if kind == "W":
        return (element[2], min(element[3], element[6]), element[5], max(element[3], element[6]))
    if kind == "V":
        return (element[2], element[3], element[2], element[3])
    return (min(element[2], element[4]), min(element[3], element[5]),
            max(element[2], element[4]), max(element[3], element[5]))


def box_distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def cell_box(master, location, sizes, units):
    if master not in sizes:
        raise DefError(f"master {master} has no SIZE in the LEF files")
    width, height = (value * units for value in sizes[master])
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width), y + round(height))


class Grid:
    def __init__(self, pitch):
        self.pitch = pitch
        self.buckets = {}

    def add(self, box, item):
        for key in self.keys(box):
            self.buckets.setdefault(key, []).append((box, item))

    def keys(self, box):
        for column in range(int(box[0] // self.pitch), int(box[2] // self.pitch) + 1):
            for row in range(int(box[1] // self.pitch), int(box[3] // self.pitch) + 1):
                yield column, row

    def within(self, box, reach):
        """Nearest item no further than reach from box, as (distance, item), or None."""
        grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        best = None
        for key in self.keys(grown):
            for other, item in self.buckets.get(key, ()):
                distance = box_distance(box, other)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, item)
        return best


def nearest(boxes, sources):
    """Least distance from any of boxes to any source box, and that source."""
    if not sources or not boxes:
        return None, None
    outline = union(boxes)
    order = sorted(range(len(sources)), key=lambda index: box_distance(outline, sources[index][0]))
    best = (math.inf, None)
    for index in order:
        box, item = sources[index]
        if box_distance(outline, box) >= best[0]:
            break
        for element in boxes:
            distance = box_distance(element, box)
            if distance < best[0]:
                best = (distance, item)
    return best


def pin_owner_kind(instance, before, after, antenna_masters, antenna_prefixes):
    component = after.components.get(instance) or before.components.get(instance)
    master = component[0] if component else ""
    if master in antenna_masters or instance.startswith(tuple(antenna_prefixes)):
        return "antenna"
    if instance in ("PIN", "*") or instance in before.components:
        return "start"
    return "new"


def distance_bin(distance, edges):
    if distance is None:
        return "no new cell"
    if distance <= edges[0]:
        return "0"
    for low, high in zip(edges, edges[1:]):
        if distance <= high:
            return f"{low:g}-{high:g}"
    return f"over {edges[-1]:g}"


def analyse(arguments):
    routing_layers, via_layers, sizes = read_lefs(arguments.lef)
    technology = (routing_layers, via_layers)
    spacer = re.compile(arguments.spacer_pattern)
    antenna_masters = set(arguments.antenna_master)
    antenna_prefixes = list(arguments.antenna_prefix)

    before = read_def(arguments.before, technology, lambda name, digest: False)
    after = read_def(arguments.after, technology,
                     lambda name, digest: name not in before.nets or before.nets[name][1] != digest)
    changed = {name for name in after.wiring if name in before.nets}
    before_wiring = read_def(arguments.before, technology, lambda name, digest: name in changed).wiring
    if before.units != after.units:
        raise DefError(f"the DEFs differ in units ({before.units:g} and {after.units:g})")
    units = after.units
    reach = arguments.distance * units

    # Cells that came, went, moved or changed master; spacers come back in other sites
    added_cells = {}
    antenna_cells = {}
    moved_cells = {}
    spacers = 0
    for name, (master, location) in after.components.items():
        if spacer.search(master):
            spacers += name not in before.components
            continue
        if name in before.components and before.components[name] == (master, location):
            continue
        if location is None:
            raise DefError(f"{after.path}: component {name} is not placed")
        box = cell_box(master, location, sizes, units)
        if name in before.components:
            moved_cells[name] = (master, box)
        elif master in antenna_masters or name.startswith(tuple(antenna_prefixes)):
            antenna_cells[name] = (master, box)
        else:
            added_cells[name] = (master, box)
    removed_cells = sorted(name for name, (master, location) in before.components.items()
                           if name not in after.components and not spacer.search(master))

    # Each rerouted net with the wiring it lost and gained
    rerouted = {}
    for name in sorted(changed):
        if name not in before_wiring:
            raise DefError(f"{before.path}: net {name} not found again")
        difference = before_wiring[name] ^ after.wiring[name]
        if difference:
            rerouted[name] = {"removed": len(before_wiring[name] - after.wiring[name]),
                              "added": len(after.wiring[name] - before_wiring[name]),
                              "boxes": [element_box(element) for element in difference]}
    new_nets = {name: {"removed": 0, "added": len(elements), "boxes": [element_box(element) for element in elements]}
                for name, elements in after.wiring.items() if name not in before.nets}
    removed_nets = sorted(name for name in before.nets if name not in after.nets)
    pins_only = sorted(name for name in after.nets if name in before.nets and name not in rerouted
                       and after.nets[name][0] != before.nets[name][0])

    # First kinds: pin changes, new nets and antenna cells
    classes = {}
    owners = {}
    for name in rerouted:
        pins = before.nets[name][0] ^ after.nets[name][0]
        if not pins:
            continue
        kinds = {pin_owner_kind(instance, before, after, antenna_masters, antenna_prefixes)
                 for instance, pin in pins}
        classes[name] = "antenna" if "antenna" in kinds and "new" not in kinds else "pin"
        owners[name] = sorted(f"{instance}/{pin}" for instance, pin in pins)[:4]
    for name, net in new_nets.items():
        classes[name] = "new"
        owners[name] = sorted(f"{instance}/{pin}" for instance, pin in after.nets[name][0])[:4]

    # Nets that only make room lie beside a new cell or the changed wiring of a changed net
    sources = Grid(max(reach, 10 * units))
    for name, (master, box) in list(added_cells.items()) + list(moved_cells.items()):
        sources.add(box, ("cell", name))
    for name, kind in classes.items():
        if kind in ("pin", "new"):
            for box in (rerouted.get(name) or new_nets[name])["boxes"]:
                sources.add(box, ("net", name))
    causes = {}
    for name, net in rerouted.items():
        if name in classes:
            continue
        best = None
        for box in net["boxes"]:
            found = sources.within(box, reach)
            if found and (best is None or found[0] < best[0]):
                best = found
                if best[0] == 0:
                    break
        if best:
            classes[name] = "near"
            causes[name] = f"{best[1][0]} {best[1][1]} at {best[0] / units:.2f} um"
        else:
            classes[name] = "far"

    # Distance of each changed net's wiring from the nearest new cell, and from the antenna repair
    cell_sources = [(box, name) for name, (master, box) in list(added_cells.items()) + list(moved_cells.items())]
    antenna_sources = [(box, name) for name, (master, box) in antenna_cells.items()]
    antenna_sources += [(box, name) for name, kind in classes.items() if kind == "antenna"
                        for box in rerouted[name]["boxes"]]
    changed_sources = [(box, name) for name, net in list(rerouted.items()) + list(new_nets.items())
                       for box in net["boxes"]]
    nets = {}
    for name, kind in classes.items():
        net = rerouted.get(name) or new_nets[name]
        distance, cell = nearest(net["boxes"], cell_sources)
        record = {"class": kind, "removed": net["removed"], "added": net["added"],
                  "box_um": [round(value / units, 3) for value in union(net["boxes"])] if net["boxes"] else None,
                  "nearest_new_cell": cell,
                  "distance_um": None if distance is None else round(distance / units, 3)}
        if kind == "far":
            distance, source = nearest(net["boxes"], [item for item in antenna_sources if item[1] != name])
            record["nearest_antenna_change"] = source
            record["antenna_distance_um"] = None if distance is None else round(distance / units, 3)
            distance, source = nearest(net["boxes"], [item for item in changed_sources if item[1] != name])
            record["nearest_changed_net"] = source
            record["changed_net_distance_um"] = None if distance is None else round(distance / units, 3)
        if name in owners:
            record["pins"] = owners[name]
        if name in causes:
            record["beside"] = causes[name]
        nets[name] = record

    edges = [0.0] + sorted({arguments.distance, *DISTANCE_EDGES[1:]})
    bins = [distance_bin(edge, edges) for edge in edges] + [f"over {edges[-1]:g}"]
    histogram = {label: {kind: 0 for kind in CLASSES} for label in bins}
    for record in nets.values():
        label = distance_bin(record["distance_um"], edges)
        histogram.setdefault(label, {kind: 0 for kind in CLASSES})[record["class"]] += 1

    counts = {kind: sum(1 for record in nets.values() if record["class"] == kind) for kind in CLASSES}
    return {
        "before": arguments.before,
        "after": arguments.after,
        "distance_um": arguments.distance,
        "nets_before": len(before.nets),
        "nets_after": len(after.nets),
        "rerouted": len(rerouted),
        "counts": counts,
        "new_nets": len(new_nets),
        "removed_nets": removed_nets,
        "pins_changed_wiring_kept": pins_only,
        "cells": {"added": len(added_cells), "antenna": sorted(
                      [name, master, round(box[0] / units, 2), round(box[1] / units, 2)]
                      for name, (master, box) in antenna_cells.items()),
                  "moved_or_resized": sorted(moved_cells), "removed": removed_cells,
                  "spacers_placed_anew": spacers},
        "histogram": histogram,
        "nets": nets,
    }


def report(summary, examples):
    counts = summary["counts"]
    nets = summary["nets"]
    print(f"before {summary['before']} ({summary['nets_before']} nets)")
    print(f"after  {summary['after']} ({summary['nets_after']} nets)")
    cells = summary["cells"]
    print(f"cells: {cells['added']} new, {len(cells['antenna'])} from antenna repair, "
          f"{len(cells['moved_or_resized'])} moved or resized, {len(cells['removed'])} removed, "
          f"{cells['spacers_placed_anew']} fill and decap placed anew (left out)")
    print(f"nets in both with other wiring: {summary['rerouted']}; new nets: {summary['new_nets']}; "
          f"removed nets: {len(summary['removed_nets'])}; "
          f"pins changed, wiring kept: {len(summary['pins_changed_wiring_kept'])}")
    print()
    print(f"{'class':8} {'nets':>6}  examples")
    for kind in CLASSES:
        names = sorted((name for name, record in nets.items() if record["class"] == kind),
                       key=lambda name: -(nets[name]["added"] + nets[name]["removed"]))[:examples]
        print(f"{kind:8} {counts[kind]:6}  {' '.join(names)}")
    print(f"{'total':8} {sum(counts.values()):6}")
    print()
    print(f"Distance of the changed wiring from the nearest new cell (um), near within "
          f"{summary['distance_um']:g} um")
    print(f"{'distance':>14} " + " ".join(f"{kind:>7}" for kind in CLASSES) + f" {'all':>7}")
    for label, row in summary["histogram"].items():
        print(f"{label:>14} " + " ".join(f"{row[kind]:7}" for kind in CLASSES) + f" {sum(row.values()):7}")
    for name, master, x, y in cells["antenna"]:
        print(f"antenna cell {name} {master} at {x:.2f} {y:.2f}")
    far = sorted((name for name, record in nets.items() if record["class"] == "far"),
                 key=lambda name: nets[name]["box_um"][:2])
    print()
    print(f"Far nets ({len(far)}): changed wiring box (um), elements -removed +added, nearest new cell, "
          f"nearest antenna change, nearest other changed net")
    for name in far:
        record = nets[name]
        box = " ".join(f"{value:.2f}" for value in record["box_um"])
        antenna = "-" if record["antenna_distance_um"] is None else \
            f"{record['nearest_antenna_change']} {record['antenna_distance_um']:.1f} um"
        distance = "-" if record["distance_um"] is None else f"{record['distance_um']:.1f} um"
        neighbour = "-" if record["changed_net_distance_um"] is None else \
            f"{record['nearest_changed_net']} {record['changed_net_distance_um']:.2f} um"
        print(f"  {name}  [{box}]  -{record['removed']} +{record['added']}  {distance}  {antenna}  {neighbour}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF (vias and layers) and the LEFs of every master")
    parser.add_argument("--distance", type=float, default=20.0,
                        help="reach of a new cell or changed net that makes a neighbour 'near', um")
    parser.add_argument("--antenna-master", action="append",
                        help="master of the antenna repair's cells (repeatable)")
    parser.add_argument("--antenna-prefix", action="append",
                        help="instance name prefix of the antenna repair's cells (repeatable)")
    parser.add_argument("--spacer-pattern", default=r"__(fill|decap)_\d",
                        help="masters that the final stage places anew")
    parser.add_argument("--examples", type=int, default=4)
    parser.add_argument("--summary-json", help="file for the whole result")
    arguments = parser.parse_args()
    if arguments.antenna_master is None:
        arguments.antenna_master = ["sky130_fd_sc_hd__diode_2"]
    if arguments.antenna_prefix is None:
        arguments.antenna_prefix = ["ANTENNA_", "antbuf", "antload"]
    if not arguments.distance > 0:
        parser.error("--distance must be above 0")

    try:
        summary = analyse(arguments)
    except DefError as error:
        print(f"rerouted_nets: {error}", file=sys.stderr)
        return 2
    report(summary, arguments.examples)
    if arguments.summary_json:
        with open(arguments.summary_json, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
