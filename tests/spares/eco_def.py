#!/usr/bin/env python3
"""Applies an ECO's pin moves to a final DEF's text, and writes the used-spare mutants beside it."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402
from spare_check import CheckError  # noqa: E402

VARIANTS = ("eco", "used_tied", "used_floating", "used_unloaded")
HEADER_WIDTH = 12


def connection(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


def choose(moves, design, masters, plan):
    """The pin moves of each variant: pin to net, None for a pin taken off its net."""
    prefix = plan["prefix"]
    targets = {}
    for inst, pin, net, where in moves:
        if inst not in design.components:
            raise CheckError(f"{where}: {inst} is not in the DEF")
        if (inst, pin) in targets:
            raise CheckError(f"{where}: {inst} {pin} is moved twice")
        targets[(inst, pin)] = net

    def is_spare(inst):
        return inst.startswith(prefix) and not inst.endswith("_tie")

    def role(inst, pin):
        master = masters.get(design.components[inst][0])
        if master is None or pin not in master.pins:
            raise CheckError(f"{inst} {pin} is not a pin of its master in the LEF")
        return "input" if pin in master.inputs() else "output"

    variants = {name: dict(targets) for name in VARIANTS}
    notes = {}

    # An input of a used spare that stays on its tie net, or goes onto no net
    spare_input = next((key for key in targets if is_spare(key[0]) and role(*key) == "input"), None)
    if spare_input is None:
        raise CheckError("the ECO moves no spare input")
    del variants["used_tied"][spare_input]
    variants["used_floating"][spare_input] = None
    notes["used_tied"] = f"{' '.join(spare_input)} left where it was, on its tie net"
    notes["used_floating"] = f"{' '.join(spare_input)} taken off its net, onto none"

    # A spare output whose ECO net only non-spare loads join: those loads stay where they were
    loaded = collections.defaultdict(list)
    for (inst, pin), net in targets.items():
        loaded[net].append((inst, pin))
    unloaded = None
    for (inst, pin), net in targets.items():
        if not is_spare(inst) or role(inst, pin) != "output":
            continue
        others = [key for key in loaded[net] if key != (inst, pin)]
        if others and not any(is_spare(other[0]) for other in others):
            unloaded = ((inst, pin), net, others)
            break
    if unloaded is None:
        raise CheckError("the ECO has no spare output whose loads are all non-spare pins")
    (inst, pin), net, others = unloaded
    for other in others:
        del variants["used_unloaded"][other]
    loads = ", ".join(" ".join(other) for other in others)
    notes["used_unloaded"] = f"{inst} {pin} drives {net}, whose loads {loads} stay on their old nets"
    return variants, notes, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    plan = spare_check.read_plan(args.plan)
    masters = spare_check.read_lef(args.lef)
    moves = spare_check.read_eco(args.eco)
    os.makedirs(args.output, exist_ok=True)
    outputs = {variant: open(os.path.join(args.output, f"{variant}.def"), "w") for variant in VARIANTS}

    def write(text):
        for handle in outputs.values():
            handle.write(text)

    design = spare_check.Design()
    moved_insts = {inst for inst, pin, net, where in moves}
    section = None
    statement = []
    variants = None
    net_headers = {}
    net_counts = dict.fromkeys(VARIANTS, 0)
    found = collections.defaultdict(set)
    with open(args.def_path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    if variants is None:
                        raise CheckError(f"{args.def_path}: NETS before COMPONENTS")
                    section = "NETS"
                    for variant, output in outputs.items():
                        net_headers[variant] = output.tell()
                        output.write("NETS " + " " * HEADER_WIDTH + ";\n")
                    continue
                write(line)
                continue

            if section == "COMPONENTS":
                write(line)
                if line.startswith("END COMPONENTS"):
                    variants, notes, unloaded_net = choose(moves, design, masters, plan)
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                name, master, place = spare_check.parse_component(
                    "".join(statement).split(), f"{args.def_path}:{number}")
                design.components[name] = (master, place)
                statement = []
                continue

            # Nets: each statement whole, edited where a moved pin or a target net is in it
            if line.startswith("END NETS"):
                for variant, output in outputs.items():
                    for net in sorted(set(target for target in variants[variant].values() if target)):
                        if net in found[variant]:
                            continue
                        pins = " ".join(f"( {inst} {pin} )" for (inst, pin), target
                                        in variants[variant].items() if target == net)
                        output.write(f"    - {net} {pins} + USE SIGNAL ;\n")
                        net_counts[variant] += 1
                        found[variant].add(f"new {net}")
                write(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split(None, 2)[1]
            words = set(re.findall(r"\(\s*(\S+)", text.split("+", 1)[0]))
            for variant, output in outputs.items():
                edited = text
                if words & moved_insts:
                    for (inst, pin), target in variants[variant].items():
                        if inst in words and target != name:
                            edited = connection(inst, pin).sub("", edited, count=1)
                joining = [(inst, pin) for (inst, pin), target in variants[variant].items() if target == name]
                if joining:
                    found[variant].add(name)
                    absent = [key for key in joining if not connection(*key).search(edited)]
                    pins = "".join(f"( {inst} {pin} ) " for inst, pin in absent)
                    edited = re.sub(r"^(\s*-\s+\S+\s+)", lambda match: match.group(1) + pins, edited, count=1)
                output.write(edited)
                net_counts[variant] += 1

    for variant, output in outputs.items():
        if variant not in net_headers:
            raise CheckError(f"{args.def_path} lacks its NETS section")
        output.seek(net_headers[variant])
        output.write("NETS " + f"{net_counts[variant]:<{HEADER_WIDTH}d}" + ";")
        output.close()
    if f"new {unloaded_net}" not in found["used_unloaded"]:
        raise CheckError(f"{unloaded_net} is in the DEF already, so mutant used_unloaded keeps its loads")
    created = sorted(entry[4:] for entry in found["eco"] if entry.startswith("new "))
    print(f"eco: {len(moves)} pin moves of {args.eco}, {len(created)} nets made ({', '.join(created)})")
    for variant, note in notes.items():
        print(f"{variant}: {note}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"Error: {error}")
        sys.exit(2)
