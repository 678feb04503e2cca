#!/usr/bin/env python3
"""Writes the four mutants of a final DEF that the spare check must fail, in one pass over it."""

import argparse
import bisect
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402
from spare_check import CheckError  # noqa: E402

MUTANTS = ("island", "floating", "chain", "prefix")
HEADER_WIDTH = 12


def connection(inst, pin):
    return re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


def token(name):
    return re.compile(r"(?<=\s)" + re.escape(name) + r"(?=\s)")


def sole_reach(design, masters, plan, spares):
    """Counts, for each island, the registers and kinds for which it is the only island in reach."""
    counts = collections.Counter()
    limit = plan["reach"]
    registers = [spare_check.centre(design, masters, name) for name, (master, place) in design.components.items()
                 if spare_check.REGISTER.match(master) and place and not name.startswith(plan["prefix"])]
    for kind, master, count, level in plan["mix"]:
        points = sorted((spare_check.centre(design, masters, name), island)
                        for name, (island, spare_kind) in spares.items() if spare_kind == kind)
        xs = [point[0] for point, island in points]
        for x, y in registers:
            near = set()
            for index in range(bisect.bisect_left(xs, x - limit), bisect.bisect_right(xs, x + limit)):
                (other_x, other_y), island = points[index]
                if abs(other_x - x) + abs(other_y - y) <= limit:
                    near.add(island)
            if len(near) == 1:
                counts[near.pop()] += 1
    return counts


def choose(design, masters, plan, chains):
    islands, spares, ties = spare_check.island_cells(design, plan, spare_check.Violations())
    if len(islands) < 2:
        raise CheckError("the DEF holds fewer than two islands")
    counts = sole_reach(design, masters, plan, spares)
    if not counts:
        raise CheckError("every register has two islands of each kind in reach, so no island left out fails")
    left_out = max(sorted(counts), key=lambda island: counts[island])
    others = [island for island in sorted(islands) if island != left_out]
    kinds = [entry[0] for entry in plan["mix"]]
    levels = {entry[0]: entry[3].lower() for entry in plan["mix"]}

    def spare(island, kind):
        return islands[island]["spares"][kind][0]

    floating = spare(others[0], kinds[0])
    floating_pin = masters[design.components[floating][0]].inputs()[0]
    scan_kind = next((kind for kind in kinds
                      if "SCD" in masters[design.components[spare(others[0], kind)][0]].inputs()), None)
    if scan_kind is None:
        raise CheckError("no kind of the mix has a scan input SCD")
    on_chain = spare(others[1 % len(others)], scan_kind)
    renamed = spare(others[2 % len(others)], kinds[1])
    target = None
    for chain, names in sorted(chains.items()):
        for position, name in enumerate(names[1:], 1):
            if name in design.components and "SCD" in masters[design.components[name][0]].pins:
                target = (chain, position, name)
                break
        if target:
            break
    if target is None:
        raise CheckError("no chain holds a scan flop after its first")
    new_name = renamed[len(plan["prefix"]):]
    if new_name in design.components:
        raise CheckError(f"{new_name} is already in the DEF")
    return {
        "left_out": left_out,
        "left_out_cells": {name for name, (island, kind) in spares.items() if island == left_out}
        | {name for name, island in ties.items() if island == left_out},
        "sole": counts[left_out],
        "floating": (floating, floating_pin, f"{spares[floating][0]}_tie_{levels[spares[floating][1]]}"),
        "on_chain": (on_chain, f"{spares[on_chain][0]}_tie_{levels[scan_kind]}"),
        "target": target,
        "renamed": (renamed, new_name),
    }


def write_chains(source, choice, path):
    """Copies the chain list with the spare put in before the target cell."""
    chain, position, name = choice["target"]
    current = None
    with open(source) as handle, open(path, "w") as output:
        output.write("# Written by tests/spares/mutate.py\n")
        for line in handle:
            match = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
            if match:
                current = int(match.group(1))
                index = 0
                if current == chain:
                    line = f"chain {chain} {match.group(2)} {int(match.group(3)) + 1}\n"
            elif line.strip() and not line.startswith("#"):
                if current == chain and index == position:
                    output.write(choice["on_chain"][0] + "\n")
                index += 1
            output.write(line)


def mutate_net(name, text, choice, applied):
    """The text of one net statement in each mutant, None where the mutant leaves the net out."""
    texts = dict.fromkeys(MUTANTS, text)
    if name.startswith(choice["left_out"] + "_"):
        texts["island"] = None
        applied["island"] += 1
    floating, floating_pin, floating_net = choice["floating"]
    if name == floating_net:
        texts["floating"], found = connection(floating, floating_pin).subn("", text, count=1)
        applied["floating"] += found
    on_chain, on_chain_net = choice["on_chain"]
    if name == on_chain_net:
        texts["chain"], found = connection(on_chain, "SCD").subn("", text, count=1)
        applied["chain"] += found
    target = choice["target"][2]
    if target in text:
        texts["chain"], found = connection(target, "SCD").subn(
            lambda match: match.group(0) + f"( {on_chain} SCD ) ", texts["chain"], count=1)
        applied["chain"] += found
    old, new = choice["renamed"]
    if old in text:
        texts["prefix"], found = token(old).subn(new, text)
        applied["prefix"] += found
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    plan = spare_check.read_plan(args.plan)
    masters = spare_check.read_lef(args.lef)
    chains = spare_check.read_chains(args.chains)
    os.makedirs(args.output, exist_ok=True)
    outputs = {mutant: open(os.path.join(args.output, f"{mutant}.def"), "w") for mutant in MUTANTS}

    def write(text):
        for handle in outputs.values():
            handle.write(text)

    design = spare_check.Design()
    section = None
    components = []
    statement = []
    net_headers = {}
    net_counts = dict.fromkeys(MUTANTS, 0)
    applied = collections.Counter()
    choice = None
    with open(args.def_path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(line.split()[3])
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    if choice is None:
                        raise CheckError(f"{args.def_path}: NETS before COMPONENTS")
                    section = "NETS"
                    for mutant, output in outputs.items():
                        net_headers[mutant] = output.tell()
                        output.write("NETS " + " " * HEADER_WIDTH + ";\n")
                elif choice and choice["renamed"][0] in line:
                    for mutant, output in outputs.items():
                        output.write(token(choice["renamed"][0]).sub(choice["renamed"][1], line)
                                     if mutant == "prefix" else line)
                else:
                    write(line)
                continue

            # Components wait in memory until the mutants are chosen
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    choice = choose(design, masters, plan, chains)
                    for mutant, output in outputs.items():
                        kept = [entry for entry in components
                                if not (mutant == "island" and entry[0] in choice["left_out_cells"])]
                        output.write(f"COMPONENTS {len(kept)} ;\n")
                        for name, text in kept:
                            if mutant == "prefix" and name == choice["renamed"][0]:
                                text = token(name).sub(choice["renamed"][1], text)
                            output.write(text)
                    applied["island"] += len(choice["left_out_cells"])
                    applied["prefix"] += 1
                    write(line)
                    section = None
                    components = []
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                name, master, place = spare_check.parse_component(text.split(), f"{args.def_path}:{number}")
                design.components[name] = (master, place)
                components.append((name, text))
                statement = []
                continue

            # Nets stream through, each statement whole
            if line.startswith("END NETS"):
                write(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split(None, 2)[1]
            if plan["prefix"] in text or choice["target"][2] in text:
                texts = mutate_net(name, text, choice, applied)
            else:
                texts = dict.fromkeys(MUTANTS, text)
            for mutant, output in outputs.items():
                if texts[mutant] is not None:
                    output.write(texts[mutant])
                    net_counts[mutant] += 1

    # Net counts into the headers, which were left blank
    for mutant, output in outputs.items():
        output.seek(net_headers[mutant])
        output.write("NETS " + f"{net_counts[mutant]:<{HEADER_WIDTH}d}" + ";")
        output.close()
    if choice is None or set(net_headers) != set(MUTANTS):
        raise CheckError(f"{args.def_path} lacks its COMPONENTS or NETS section")
    left_out = len(choice["left_out_cells"])
    expected = {"island": left_out + 1, "floating": 1, "chain": 2, "prefix": 2}
    for mutant, count in expected.items():
        if applied[mutant] < count:
            raise CheckError(f"mutant {mutant} took {applied[mutant]} edits of {count}")
    write_chains(args.chains, choice, os.path.join(args.output, "chains_chain.txt"))

    floating, floating_pin, floating_net = choice["floating"]
    chain, position, target = choice["target"]
    print(f"island: {choice['left_out']} left out ({left_out} cells and its tie net), the only island"
          f" in reach for {choice['sole']} register and kind pairs")
    print(f"floating: {floating} {floating_pin} taken off {floating_net}")
    print(f"chain: {choice['on_chain'][0]} SCD moved onto the scan net of {target} (chain {chain},"
          f" cell {position}) and into the chain list")
    print(f"prefix: {choice['renamed'][0]} renamed {choice['renamed'][1]}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"Error: {error}")
        sys.exit(2)
