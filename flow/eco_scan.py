#!/usr/bin/env python3
"""Gives a resynthesized netlist the scan chains of a released layout's netlist."""

import argparse
import re
import sys

SCAN_PINS = ("SCD", "SCE")
PASS_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def split_module(text):
    start = text.index(");", text.index("module")) + 2
    end = text.rindex("endmodule")
    return text[:start], text[start:end].split(";"), text[end:]


def instances(statements):
    found = {}
    for index, statement in enumerate(statements):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if match is None:
            sys.exit(f"unparsed statement: {statement.strip()[:80]}")
        pins = {name: net.strip() for name, net in CONNECTION.findall(match.group(3))}
        found[match.group(2)] = (match.group(1), pins, index)
    return found


def drivers(cells):
    driven = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driven[net] = (name, pin)
    return driven


def source(net, cells, driven):
    """The register output or port behind a net, through buffers, delay cells and inverter pairs."""
    inverted = False
    while net in driven:
        name, pin = driven[net]
        master = cells[name][0]
        if INVERTERS.match(master):
            inverted = not inverted
        elif not PASS_CELLS.match(master):
            break
        net = cells[name][1]["A"]
    if inverted:
        sys.exit(f"odd number of inverters behind {net}")
    if net in driven:
        return ("pin",) + driven[net]
    return ("port", net)


def net_in(origin, cells):
    if origin[0] == "port":
        return origin[1]
    _, name, pin = origin
    if name not in cells or pin not in cells[name][1]:
        sys.exit(f"{name}/{pin} is not in the new netlist")
    return cells[name][1][pin]


def register_stem(name):
    return name.split("$_")[0]


def connection_text(pins):
    # An escaped name ends at white space
    return ",\n".join(f"    .{pin}({net} )" if net.startswith("\\") else f"    .{pin}({net})"
                      for pin, net in sorted(pins.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    _, released_statements, _ = split_module(open(args.released).read())
    released = instances(released_statements)
    released_drivers = drivers(released)
    head, statements, tail = split_module(open(args.synth).read())
    cells = instances(statements)

    # Registers keep their names, but synthesis appends the kind of flop, which the patch may change
    # (an enable that became logic, say): such a register takes its released name
    by_stem = {register_stem(name): name for name, (master, pins, _) in cells.items() if "$_" in name}
    renamed = 0
    for name, (master, pins, _) in released.items():
        if "$_" not in name or name in cells:
            continue
        new_name = by_stem.get(register_stem(name))
        if new_name is None or new_name in released:
            continue
        new_master, new_pins, index = cells.pop(new_name)
        statements[index] = statements[index].replace(new_name, name, 1)
        cells[name] = (new_master, new_pins, index)
        renamed += 1

    # Scan flops: the released master, and its scan data and enable from the same sources
    swapped = 0
    for name, (master, pins, _) in released.items():
        if "SCE" not in pins:
            continue
        if name not in cells:
            sys.exit(f"scan flop {name} is not in the new netlist")
        new_master, new_pins, index = cells[name]
        if set(new_pins) == set(pins):
            continue
        if set(new_pins) != set(pins) - set(SCAN_PINS):
            sys.exit(f"{name}: pins {sorted(new_pins)} against {sorted(pins)}")
        connections = dict(new_pins)
        for pin in SCAN_PINS:
            connections[pin] = net_in(source(pins[pin], released, released_drivers), cells)
        text = connection_text(connections)
        statements[index] = f"\n  {master} {name} (\n{text}\n  )"
        swapped += 1

    # Scan outputs: the new netlist's port buffers take the chain ends
    new_drivers = drivers(cells)
    ends = 0
    for port_net, (name, pin) in drivers(released).items():
        if not port_net.startswith("scan_out["):
            continue
        origin = source(released[name][1]["A"], released, released_drivers)
        buffer_name, _ = new_drivers[port_net]
        master, pins, index = cells[buffer_name]
        if not PASS_CELLS.match(master):
            sys.exit(f"{port_net} is driven by {master} in the new netlist")
        pins = dict(pins, A=net_in(origin, cells))
        text = connection_text(pins)
        statements[index] = f"\n  {master} {buffer_name} (\n{text}\n  )"
        ends += 1

    with open(args.output, "w") as output:
        output.write(head + ";".join(statements) + tail)
    print(f"{swapped} scan flops and {ends} chain ends taken from {args.released}, {renamed} registers renamed")


if __name__ == "__main__":
    main()
