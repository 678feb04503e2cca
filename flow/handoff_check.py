#!/usr/bin/env python3
"""Judges the read-back of the hand-off views against the netlist, the grid's feed points and the
sign-off run's slack."""

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

DESIGN = "bagley_dml"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
GRID = 0.0005


def fail(message):
    sys.exit(f"handoff_check.py: {message}")


def read_lines(path):
    if not path.exists():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    return lines


def netlist_ports(path):
    """{bit name: input or output} of the top module's declarations."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with path.open() as netlist:
        started = False
        for line in netlist:
            if line.startswith(f"module {DESIGN} "):
                started = True
                continue
            if not started:
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and line.strip() and not line.strip().startswith(("input", "output", "inout")):
                break
    if not ports:
        fail(f"{path}: no ports of module {DESIGN}")
    return ports


def parse_tcl_list(line):
    """Words of a Tcl list line as written by puts [list ...]: braces group, nothing else is quoted."""
    return [first or second for first, second in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def check_abstract(check_dir, ports, sources):
    faults = []
    lines = read_lines(check_dir / "lef_pins.txt")
    size = lines[0].split()
    if size[0] != "size":
        fail("lef_pins.txt does not start with the size")
    width, height = float(size[1]), float(size[2])
    pins = {}
    squares = {net: [] for net in SUPPLIES}
    obstructions = []
    for number, line in enumerate(lines[1:], 2):
        words = parse_tcl_list(line)
        if words[0] == "pin" and len(words) == 10:
            name, use, direction, layer, side = words[1:6]
            box = tuple(float(value) for value in words[6:10])
            pins.setdefault(name, {"use": use, "direction": direction, "shapes": []})["shapes"].append((layer, side, box))
            if name in SUPPLIES:
                squares[name].append(box)
        elif words[0] == "obstruction" and len(words) == 6:
            obstructions.append((words[1], tuple(float(value) for value in words[2:6])))
        else:
            fail(f"lef_pins.txt:{number}: line not understood: {line}")

    # Signal pins against the netlist's ports
    signal_pins = {name for name in pins if name not in SUPPLIES}
    for name in sorted(set(ports) - signal_pins):
        faults.append(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(signal_pins - set(ports)):
        faults.append(f"pin {name} of the abstract is no port of the netlist")
    for name in sorted(signal_pins & set(ports)):
        if pins[name]["direction"].lower() != ports[name]:
            faults.append(f"pin {name} is {pins[name]['direction']} in the abstract, {ports[name]} in the netlist")

    # Supply pins at the grid's feed points, the squares' centres
    for net, use in SUPPLIES.items():
        if net not in pins:
            faults.append(f"no supply pin {net}")
            continue
        if pins[net]["use"] != use:
            faults.append(f"pin {net} is {pins[net]['use']}, not {use}")
        centres = {(round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)) for box in squares[net]}
        wanted = {(round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []) if layer == "met5"}
        if not wanted:
            faults.append(f"the sign-off configuration gives {net} no met5 feed point")
        for point in sorted(wanted - centres):
            faults.append(f"feed point {net} {point} has no pin square")
        for point in sorted(centres - wanted):
            faults.append(f"pin square of {net} at {point} is no feed point")

    # Blockage over the die on met1 to met4, and none on met5 over a supply pin
    die = (0.0, 0.0, width, height)
    for layer in BLOCKED_LAYERS:
        if not any(name == layer and all(abs(a - b) < GRID for a, b in zip(box, die)) for name, box in obstructions):
            faults.append(f"{layer} is not blocked over the whole die")
    for layer, box in obstructions:
        if layer != "met5":
            continue
        for net in SUPPLIES:
            for square in squares[net]:
                if box[0] < square[2] - GRID and square[0] < box[2] - GRID and box[1] < square[3] - GRID \
                        and square[1] < box[3] - GRID:
                    faults.append(f"met5 blockage {box} covers the {net} pin at {square}")

    sides = {}
    for name, pin in pins.items():
        for layer, side, box in pin["shapes"]:
            key = (side, layer, "supply" if name in SUPPLIES else "signal")
            sides.setdefault(key, set()).add(name)
    print(f"Abstract: {width:.2f} x {height:.2f} um, {len(signal_pins)} signal pins, "
          f"{sum(len(found) for found in squares.values())} supply pin squares")
    for (side, layer, kind), names in sorted(sides.items()):
        shapes = sum(1 for name in names for shape in pins[name]["shapes"] if shape[:2] == (layer, side))
        print(f"  {side:<6} {layer:<5} {kind:<7} {len(names):4d} pins, {shapes:4d} shapes")
    return faults, (width, height)


def check_models(check_dir, ports, models):
    faults = []
    found = {}
    for line in read_lines(check_dir / "liberty_pins.txt"):
        words = parse_tcl_list(line)
        found[words[0]] = set(words[1:])
    for model in models:
        name = f"{DESIGN}_{model}"
        if name not in found:
            faults.append(f"model {name} was not read back")
            continue
        missing = set(ports) - found[name]
        extra = found[name] - set(ports)
        if missing or extra:
            faults.append(f"model {name}: pins {sorted(missing)[:5]} missing, {sorted(extra)[:5]} not in the netlist")
        print(f"Liberty: {name} read, {len(found[name])} pins")
    for name in sorted(set(found) - {f"{DESIGN}_{model}" for model in models}):
        faults.append(f"model {name} is not one of the hand-off's")
    return faults


def digest(path):
    if not path.exists():
        fail(f"no file {path}")
    hasher = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_gds(check_dir, size, handoff_gds, signed_gds):
    faults = []
    if digest(handoff_gds) != digest(signed_gds):
        faults.append(f"{handoff_gds} is not the GDS that sign-off reads, {signed_gds}")
    lines = read_lines(check_dir / "gds.txt")
    fields = {line.split()[0]: line.split()[1:] for line in lines}
    if fields.get("top") != [DESIGN]:
        faults.append(f"GDS top cell is {fields.get('top')}, not {DESIGN}")
    box = [float(value) for value in fields.get("box", [])]
    if len(box) != 4 or any(abs(a - b) > GRID for a, b in zip(box, (0.0, 0.0) + size)):
        faults.append(f"GDS extent {box} is not the abstract's 0 0 {size[0]} {size[1]}")
    if fields.get("empty"):
        faults.append(f"GDS cells without layout: {' '.join(fields['empty'][:10])}")
    print(f"GDS: top {DESIGN}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um" if len(box) == 4 else "GDS: no extent")
    return faults


def read_slack(path, mode, corner):
    """The worst setup and hold slack, and {port: (direction, max slack, max credit, min slack,
    min credit)}; a dash where no path starts or ends at the port."""
    lines = read_lines(path)
    words = lines[0].split()
    if len(words) != 5 or words[:3] != ["worst", mode, corner]:
        fail(f"{path}: line not understood: {lines[0]}")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        words = parse_tcl_list(line)
        if len(words) != 7 or words[0] != "port" or words[2] not in ("input", "output"):
            fail(f"{path}:{number}: line not understood: {line}")
        ports[words[1]] = (words[2],) + tuple(None if value == "-" else float(value) for value in words[3:])
    return float(lines[0].split()[3]), float(lines[0].split()[4]), ports


def check_slack(check_dir, report, scenes, tolerance):
    """Worst slack against sign-off's, and each port's against the project's own constraints on the
    same views. The hand-off's port delays count from the ideal clock edge and hold each port's credit
    for the clock path that its register shares with the reference register, so every port's slack
    is the constraints' own."""
    faults = []
    if not report.exists():
        fail(f"no sign-off report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    print(f"Slack (ns), hand-off views against {report}, tolerance {tolerance * 1000:.1f} ps:")
    print(f"  {'mode':<8} {'corner':<13} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9}   ports, largest credit")
    for scene in scenes:
        mode, corner = scene.split("_", 1)
        setup, hold, ports = read_slack(check_dir / f"slack_{scene}_handoff.txt", mode, corner)
        own_setup, own_hold, own_ports = read_slack(check_dir / f"slack_{scene}_project.txt", mode, corner)
        row = [f"  {mode:<8} {corner:<13}"]
        for check, value in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"the sign-off report has no figure {key}")
            signed = float(figures[key])
            row.append(f"{value:+9.4f} {signed:+9.4f}")
            if abs(value - signed) > tolerance:
                faults.append(f"{check} slack of {mode} at {corner} is {value:.4f} ns, sign-off's {signed:.4f} ns")
        if set(ports) != set(own_ports):
            faults.append(f"{mode} at {corner}: the two sessions time different ports")
        credit = 0.0
        for name in sorted(set(ports) & set(own_ports)):
            direction, max_slack, max_credit, min_slack, min_credit = ports[name]
            own = own_ports[name]
            for side, value, own_value, own_credit in (("max", max_slack, own[1], own[2]),
                                                       ("min", min_slack, own[3], own[4])):
                if (value is None) != (own_value is None):
                    faults.append(f"{mode} at {corner}: {name} has a {side} path under one set of constraints only")
                    continue
                if value is None:
                    continue
                # The timer gives a hold path's credit with a minus sign
                credit = max(credit, abs(own_credit))
                if abs(value - own_value) > tolerance:
                    faults.append(f"{mode} at {corner}: {side} slack of {name} is {value:.4f} ns, "
                                  f"the constraints give {own_value:.4f} ns")
        row.append(f"  {len(ports):5d}, {credit:.3f}")
        print(" ".join(row))
    return faults


def load_configuration(path):
    """A sign-off configuration with the tables of the files that it includes, paths from the root."""
    with path.open("rb") as config:
        configuration = tomllib.load(config)
    included = configuration.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(configuration, load_configuration(pathlib.Path(name)))
    return configuration


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into.setdefault(key, value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--check-dir", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="report.json of the timing run")
    parser.add_argument("--config", type=pathlib.Path, required=True, help="the sign-off configuration")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--scenes", nargs="+", required=True)
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.handoff / f"{DESIGN}.v")
    configuration = load_configuration(arguments.config)
    sources = configuration.get("power", {}).get("sources", {})
    signed_gds = configuration.get("files", {}).get("gds")
    if not signed_gds:
        fail(f"{arguments.config} names no GDS under [files]")
    faults, size = check_abstract(arguments.check_dir, ports, sources)
    faults += check_models(arguments.check_dir, ports, arguments.models)
    faults += check_gds(arguments.check_dir, size, arguments.handoff / f"{DESIGN}.gds", pathlib.Path(signed_gds))
    faults += check_slack(arguments.check_dir, arguments.signoff, arguments.scenes, arguments.tolerance)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"handoff_check.py: {len(faults)} faults")
    print("Hand-off check: PASS")


if __name__ == "__main__":
    main()
