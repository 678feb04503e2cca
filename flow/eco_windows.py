#!/usr/bin/env python3
"""Placement density of the 100 um windows that hold an ECO's new cells, before and after it."""

import argparse
import collections
import re

WINDOW = 100.0
SPACERS = re.compile(r"__(fill|decap|tapvpwrvgnd)_")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    units = 1000.0
    placed = []
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.search(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                placed.append((match.group(1), match.group(2), float(match.group(3)) / units,
                               float(match.group(4)) / units))
    return placed


def window_area(placed, sizes, windows, macro_masters):
    area = collections.Counter()
    for name, master, x, y in placed:
        if SPACERS.search(master) or master in macro_masters:
            continue
        width, height = sizes[master]
        key = (int(x // WINDOW), int(y // WINDOW))
        if key in windows:
            area[key] += width * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cells", required=True, help="the ECO stage's list of added cells")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    added = collections.Counter()
    for line in open(arguments.cells):
        words = line.split()
        if words[0] == "added":
            added[(int(float(words[3]) // WINDOW), int(float(words[4]) // WINDOW))] += 1
    macro_masters = {name for name, (width, height) in sizes.items() if width > 100}
    before = components(arguments.before)
    after = components(arguments.after)
    macro_area = collections.Counter()
    for name, master, x, y in before:
        if master in macro_masters:
            width, height = sizes[master]
            for key in added:
                left, bottom = key[0] * WINDOW, key[1] * WINDOW
                overlap_x = max(0.0, min(x + width, left + WINDOW) - max(x, left))
                overlap_y = max(0.0, min(y + height, bottom + WINDOW) - max(y, bottom))
                macro_area[key] += overlap_x * overlap_y
    cells_before = window_area(before, sizes, added, macro_masters)
    cells_after = window_area(after, sizes, added, macro_masters)
    print(f"{'window (um)':<20} {'new cells':>9} {'before':>8} {'after':>8}")
    for key in sorted(added):
        free = WINDOW * WINDOW - macro_area[key]
        print(f"{key[0] * 100:>5}-{key[0] * 100 + 100:<5} {key[1] * 100:>4}-{key[1] * 100 + 100:<4} "
              f"{added[key]:>9} {100 * cells_before[key] / free:>7.1f}% {100 * cells_after[key] / free:>7.1f}%")


if __name__ == "__main__":
    main()
