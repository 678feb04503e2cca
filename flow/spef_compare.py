#!/usr/bin/env python3
"""Compares named nets of two SPEFs: total capacitance, and coupling by neighbouring net."""

import argparse
import re
import sys


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_nets(path, wanted):
    """{net: (total pF, {neighbour: coupling pF})} for the wanted nets"""
    names = {}
    pins = {}
    result = {}
    current = None
    section = None
    index_of = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SpefError(f"{path}:{number}: net header not understood")
                name = names.get(fields[1], plain(fields[1]))
                index_of[fields[1]] = name
                current = name if name in wanted else None
                if current:
                    result[current] = [float(fields[2]), {}, fields[1]]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    own = result[current][2] + ":"
                    other = fields[2] if fields[1].startswith(own) else fields[1]
                    pins.setdefault(current, []).append(other)
                    key = other.split(":")[0]
                    neighbour = names.get(key, plain(key))
                    couplings = result[current][1]
                    couplings[neighbour] = couplings.get(neighbour, 0.0) + float(fields[3])
                elif len(fields) != 3:
                    raise SpefError(f"{path}:{number}: capacitance line not understood")
    missing = sorted(set(wanted) - set(result))
    if missing:
        raise SpefError(f"{path}: no net {' '.join(missing)}")
    return {name: (values[0], values[1]) for name, values in result.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--floor", type=float, default=0.05, help="smallest coupling change listed, fF")
    arguments = parser.parse_args()
    wanted = {plain(name) for name in arguments.nets}
    try:
        before = read_nets(arguments.before, wanted)
        after = read_nets(arguments.after, wanted)
    except (OSError, SpefError, ValueError) as error:
        print(f"Error: {error}")
        return 2
    for name in sorted(wanted):
        total_before, coupling_before = before[name]
        total_after, coupling_after = after[name]
        print(f"{name}: {1000 * total_before:.3f} fF -> {1000 * total_after:.3f} fF "
              f"({1000 * (total_after - total_before):+.3f})")
        for neighbour in sorted(set(coupling_before) | set(coupling_after)):
            old = 1000 * coupling_before.get(neighbour, 0.0)
            new = 1000 * coupling_after.get(neighbour, 0.0)
            if abs(new - old) >= arguments.floor:
                print(f"  coupling with {neighbour}: {old:.3f} -> {new:.3f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
