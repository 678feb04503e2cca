#!/usr/bin/env python3
"""Decap cells of a layout, their gate capacitance, and the droop of a current step that they alone supply."""

import argparse
import collections
import os
import pathlib
import re
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELLS = KIT / "sky130_fd_sc_hd"
DEVICES = KIT / "sky130_fd_pr" / "spice"
DECAP = re.compile(r"sky130_fd_sc_hd__decap_[0-9]+$")
OXIDE_PERMITTIVITY = 3.9 * 8.854e-12  # F/m, the models' epsrox
# The kit's cell netlists give sizes in um under the models' scale of 1u
SCALE = 1e-6
SUFFIX = {"": 1.0, "u": 1e-6, "n": 1e-9, "p": 1e-12, "m": 1e-3}


class Failure(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"{path}: {error}")


def decap_counts(path):
    text = read(path)
    section = re.search(r"^COMPONENTS [0-9]+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    counts = collections.Counter(master for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
                                 if DECAP.match(master))
    if not counts:
        raise Failure(f"{path}: no decap cells")
    return counts


def oxide_thickness(path):
    match = re.search(r"^\+\s*toxe\s*=\s*\{?\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)", read(path), re.M)
    if not match:
        raise Failure(f"{path}: no toxe")
    return float(match.group(1))


def value(text):
    match = re.fullmatch(r"([0-9.]+(?:[eE][+-]?[0-9]+)?)([unpm]?)", text)
    if not match:
        raise Failure(f"unreadable size {text}")
    return float(match.group(1)) * SUFFIX[match.group(2)] * SCALE


def gate_areas(path, masters):
    """Gate area in m2 of each device model in each master."""
    text = read(path)
    areas = {}
    for master in masters:
        body = re.search(rf"^\.subckt {master} .*?$(.*?)^\.ends", text, re.M | re.S | re.I)
        if not body:
            raise Failure(f"{path}: no subcircuit {master}")
        areas[master] = collections.Counter()
        for model, width, length in re.findall(r"^X\S+(?:\s+\S+){4}\s+(\S+)\s+w=(\S+)\s+l=(\S+)", body.group(1),
                                               re.M):
            areas[master][model] += value(width) * value(length)
        if not areas[master]:
            raise Failure(f"{path}: {master} holds no device")
    return areas


def cell_areas(path, masters):
    text = read(path)
    areas = {}
    for master in masters:
        size = re.search(rf"^MACRO {master}\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S)
        if not size:
            raise Failure(f"{path}: no SIZE for {master}")
        areas[master] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path, help="the layout's DEF")
    parser.add_argument("--step-ma", type=float, required=True, help="the supply current step")
    parser.add_argument("--time-ns", type=float, required=True, help="how long the decap alone supplies it")
    parser.add_argument("--corner", default="ss", help="the models' corner for the oxide thickness")
    parser.add_argument("--spice", type=pathlib.Path, default=CELLS / "spice" / "sky130_fd_sc_hd.spice")
    parser.add_argument("--lef", type=pathlib.Path, default=CELLS / "lef" / "sky130_fd_sc_hd.lef")
    args = parser.parse_args()
    if not args.step_ma > 0 or not args.time_ns > 0:
        raise Failure("the step and the time must be above zero")

    counts = decap_counts(args.def_file)
    gates = gate_areas(args.spice, counts)
    sizes = cell_areas(args.lef, counts)
    models = sorted({model for areas in gates.values() for model in areas})
    permittivity = {}
    for model in models:
        thickness = oxide_thickness(DEVICES / f"{model}__{args.corner}.pm3.spice")
        permittivity[model] = OXIDE_PERMITTIVITY / thickness
        print(f"{model}: toxe {thickness * 1e9:.3f} nm at {args.corner}, {permittivity[model] * 1e3:.2f} fF/um2")

    print()
    print(f"{'Cell':<26} {'Count':>7} {'Area um2':>9} {'Gate um2':>9} {'fF':>7} {'fF/um2':>7} {'Total nF':>9}")
    total = 0.0
    total_area = 0.0
    for master in sorted(counts, key=lambda name: int(name.rsplit("_", 1)[1])):
        farads = sum(area * permittivity[model] for model, area in gates[master].items())
        gate_um2 = sum(gates[master].values()) * 1e12
        total += farads * counts[master]
        total_area += sizes[master] * counts[master]
        print(f"{master:<26} {counts[master]:>7} {sizes[master]:>9.3f} {gate_um2:>9.3f} {farads * 1e15:>7.2f}"
              f" {farads * 1e15 / sizes[master]:>7.2f} {farads * counts[master] * 1e9:>9.3f}")
    print(f"{'Total':<26} {sum(counts.values()):>7} {total_area:>9.0f} {'':>9} {'':>7}"
          f" {total * 1e15 / total_area:>7.2f} {total * 1e9:>9.3f}")

    droop = args.step_ma * 1e-3 * args.time_ns * 1e-9 / total
    print()
    print(f"droop: {args.step_ma:.2f} mA for {args.time_ns:.3f} ns on {total * 1e9:.3f} nF is {droop * 1e3:.1f} mV")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
