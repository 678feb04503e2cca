#!/usr/bin/env python3
"""Holds a final DEF to the spare plan: island contents, names, reach, ties and scan, with the spares' share."""

import argparse
import bisect
import collections
import re
import sys
import traceback

# Flip-flops, latches and clock gates of sky130_fd_sc_hd, as their Liberty models have them. The
# latches are matched as dlr/dlx because dlygate and dlymetal are delay buffers.
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dl[rx]|s?dlclkp|lpflow_inputisolatch)")
SPACER = re.compile(r"^sky130_fd_sc_hd__(fill|decap|fakediode)_")
SUPPLY_USES = ("POWER", "GROUND")
SWAPPED = ("E", "W", "FE", "FW")
LISTED = 10


class CheckError(Exception):
    pass


# Plan
def read_plan(path):
    settings = {}
    mix = []
    patterns = {
        "spare_prefix": r"(\w+)",
        "spare_reach": r"([0-9]+(?:\.[0-9]*)?)",
        "spare_tie_master": r"(\w+)",
    }
    in_mix = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        where = f"{path}:{number}"
        if in_mix:
            if text == "}":
                in_mix = False
                continue
            if not text:
                continue
            match = re.fullmatch(r"\{(\w+) (\w+) ([1-9][0-9]*) (LO|HI)\}", text)
            if not match:
                raise CheckError(f"{where}: mix entry not understood: {text}")
            kind, master, count, level = match.groups()
            if any(entry[0] == kind for entry in mix):
                raise CheckError(f"{where}: kind {kind} twice in the mix")
            mix.append((kind, master, int(count), level))
        elif words[:1] == ["set"] and len(words) > 1 and words[1] in patterns:
            match = re.fullmatch(r"set " + words[1] + r" " + patterns[words[1]], text)
            if not match:
                raise CheckError(f"{where}: setting not understood: {text}")
            if words[1] in settings:
                raise CheckError(f"{where}: {words[1]} set twice")
            settings[words[1]] = match.group(1)
        elif words[:2] == ["set", "spare_mix"]:
            if text != "set spare_mix {" or mix:
                raise CheckError(f"{where}: mix table not understood: {text}")
            in_mix = True
    if in_mix:
        raise CheckError(f"{path}: mix table not closed")
    for name in patterns:
        if name not in settings:
            raise CheckError(f"{path}: no 'set {name}' line")
    if not mix:
        raise CheckError(f"{path}: no mix table")
    return {
        "prefix": settings["spare_prefix"],
        "reach": float(settings["spare_reach"]),
        "tie_master": settings["spare_tie_master"],
        "mix": mix,
    }


# Cell library
class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in SUPPLY_USES]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction != "INPUT" and use not in SUPPLY_USES]


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    macro = Master(words[1])
                    masters[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif keyword == "SIZE" and pin is None:
                    macro.size = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = ["", "SIGNAL"]
                elif keyword == "DIRECTION" and pin:
                    macro.pins[pin][0] = words[1]
                elif keyword == "USE" and pin:
                    macro.pins[pin][1] = words[1].rstrip(";")
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    if not masters:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return masters


# DEF
class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_nets = collections.defaultdict(list)
        self.net_count = 0


def parse_component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"{where}: component not understood: {' '.join(tokens)[:200]}")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise CheckError(f"{where}: component {name} not understood at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise CheckError(f"{where}: placement of {name} not understood")
            place = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
            index += 5
        while index < len(tokens) - 1 and tokens[index] != "+":
            index += 1
    return name, master, place


def parse_connections(tokens, where):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens):
            raise CheckError(f"{where}: net {name} not understood at '{tokens[index]}'")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 3
        while index < len(tokens) and tokens[index] != ")":
            index += 1
        if index == len(tokens):
            raise CheckError(f"{where}: net {name} has an open connection")
        index += 1
    return name, connections


def read_def(path, keep):
    """Streams the DEF: every component, and the nets for which keep(name, connections) holds."""
    design = Design()
    headers = {}
    counts = {"COMPONENTS": 0, "NETS": 0}
    sections = ("COMPONENTS", "NETS")
    section = None
    tokens = []
    routing = False
    ended = False
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if routing:
                if line.rstrip().endswith(";"):
                    routing = False
                continue
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(line.split()[3])
                elif line.startswith(tuple(section + " " for section in sections)):
                    match = re.fullmatch(r"(" + "|".join(sections) + r") (\d+)\s*;", line.strip())
                    if not match:
                        raise CheckError(f"{path}:{number}: section header not understood")
                    section = match.group(1)
                    if section in headers:
                        raise CheckError(f"{path}:{number}: second {section} section")
                    headers[section] = int(match.group(2))
                elif line.startswith("END DESIGN"):
                    ended = True
                continue
            words = line.split()
            if not tokens:
                if not words:
                    continue
                if words[0] == "END":
                    if words[1:] != [section]:
                        raise CheckError(f"{path}:{number}: {line.strip()} inside {section}")
                    section = None
                    continue
                if words[0] != "-":
                    raise CheckError(f"{path}:{number}: line not understood in {section}: {line.strip()[:200]}")
            tokens.extend(words)
            where = f"{path}:{number}"
            if section == "COMPONENTS":
                if tokens[-1] != ";":
                    continue
                name, master, place = parse_component(tokens, where)
                if name in design.components:
                    raise CheckError(f"{where}: component {name} twice")
                design.components[name] = (master, place)
                counts[section] += 1
                tokens = []
            else:
                if "+" not in words and tokens[-1] != ";":
                    continue
                name, connections = parse_connections(tokens, where)
                counts[section] += 1
                if keep(name, connections):
                    if name in design.nets:
                        raise CheckError(f"{where}: net {name} twice")
                    design.nets[name] = connections
                    for connection in connections:
                        design.pin_nets[connection].append(name)
                routing = tokens[-1] != ";"
                tokens = []
    if section is not None or tokens:
        raise CheckError(f"{path}: ends inside {section or 'a statement'}")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in headers:
            raise CheckError(f"{path}: no {section} section")
        if counts[section] == 0:
            raise CheckError(f"{path}: empty {section} section")
        if counts[section] != headers[section]:
            raise CheckError(f"{path}: {section} says {headers[section]}, holds {counts[section]}")
    design.net_count = counts["NETS"]
    return design


def centre(design, masters, name):
    master, place = design.components[name]
    if place is None:
        return None
    x, y, orient = place
    width, height = masters[master].size
    if orient in SWAPPED:
        width, height = height, width
    return (x / design.units + width / 2, y / design.units + height / 2)


# Scan chains
def read_chains(path):
    chains = {}
    lengths = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                match = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
                if not match or int(match.group(1)) in chains:
                    raise CheckError(f"{path}:{number}: chain header not understood")
                chain = int(match.group(1))
                chains[chain] = []
                lengths[chain] = int(match.group(3))
            elif len(words) == 1 and chain is not None:
                chains[chain].append(words[0])
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:200]}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    for chain, names in chains.items():
        if len(names) != lengths[chain]:
            raise CheckError(f"{path}: chain {chain} says {lengths[chain]} cells, lists {len(names)}")
    return chains


# Checks
class Violations:
    def __init__(self):
        self.lists = collections.defaultdict(list)

    def add(self, category, text, group=""):
        self.lists[(category, group)].append(text)

    def count(self, category):
        return sum(len(texts) for (name, group), texts in self.lists.items() if name == category)

    def report(self):
        for (category, group), texts in self.lists.items():
            for text in texts[:LISTED]:
                print(f"Violation: {category}: {text}")
            if len(texts) > LISTED:
                print(f"Violation: {category}: {len(texts) - LISTED} more as above{' for ' + group if group else ''}")


def nearest(points, x, y):
    xs = points[0]
    index = bisect.bisect_left(xs, x)
    best = (float("inf"), None)
    for step, stop in ((1, len(xs)), (-1, -1)):
        other = index if step == 1 else index - 1
        while other != stop and abs(xs[other] - x) < best[0]:
            distance = abs(xs[other] - x) + abs(points[1][other] - y)
            if distance < best[0]:
                best = (distance, points[2][other])
            other += step
    return best


def island_cells(design, plan, violations):
    prefix = plan["prefix"]
    kinds = {entry[0]: entry for entry in plan["mix"]}
    name_pattern = re.compile(re.escape(prefix) + r"i(\d{3,})_(\w+)")
    islands = collections.defaultdict(lambda: {"tie": [], "spares": collections.defaultdict(dict)})
    spares = {}
    ties = {}
    for name, (master, place) in design.components.items():
        if not name.startswith(prefix):
            continue
        match = name_pattern.fullmatch(name)
        island = f"{prefix}i{match.group(1)}" if match else None
        rest = match.group(2) if match else ""
        kind, _, copy = rest.rpartition("_")
        if rest == "tie":
            islands[island]["tie"].append(name)
            ties[name] = island
            if master != plan["tie_master"]:
                violations.add("mix", f"{name} is a {master}, the plan's tie cell is {plan['tie_master']}")
        elif kind in kinds and copy.isdigit() and str(int(copy)) == copy:
            islands[island]["spares"][kind][int(copy)] = name
            spares[name] = (island, kind)
            if master != kinds[kind][1]:
                violations.add("mix", f"{name} is a {master}, the plan's {kind} is {kinds[kind][1]}")
        else:
            violations.add("prefix", f"{name} ({master}) carries {prefix} but is no cell of the plan")
            continue
        if place is None:
            violations.add("mix", f"{name} is not placed")
    return islands, spares, ties


def check_mix(islands, plan, violations):
    for island, cells in sorted(islands.items()):
        if len(cells["tie"]) != 1:
            violations.add("mix", f"{island} holds {len(cells['tie'])} tie cells, the plan one")
        for kind, master, count, level in plan["mix"]:
            copies = cells["spares"].get(kind, {})
            if sorted(copies) != list(range(count)):
                violations.add("mix", f"{island} holds {kind} copies {sorted(copies)}, the plan {count}")
    numbers = sorted(int(island[len(plan["prefix"]) + 1:]) for island in islands)
    missing = sorted(set(range(len(numbers))) - set(numbers))
    if missing:
        violations.add("mix", f"island numbers skip {', '.join(str(number) for number in missing[:10])}")
    per_island = sum(entry[2] for entry in plan["mix"])
    print(f"Check: mix: {len(islands)} islands of {per_island} spares in {len(plan['mix'])} kinds"
          f" and one {plan['tie_master']}, violations {violations.count('mix')}")


def check_reach(design, masters, plan, spares, violations):
    registers = []
    for name, (master, place) in design.components.items():
        if REGISTER.match(master) and not name.startswith(plan["prefix"]):
            if place is None:
                violations.add("reach", f"register {name} is not placed")
                continue
            registers.append((name, centre(design, masters, name)))
    if not registers:
        raise CheckError("no register in the DEF")
    limit = plan["reach"]
    for kind, master, count, level in plan["mix"]:
        placed = sorted((centre(design, masters, name), name) for name, (island, spare_kind) in spares.items()
                        if spare_kind == kind and design.components[name][1] is not None)
        points = ([point[0] for point, name in placed], [point[1] for point, name in placed],
                  [name for point, name in placed])
        worst = (-1.0, None, None)
        beyond = []
        for name, (x, y) in registers:
            distance, spare = nearest(points, x, y)
            if distance > worst[0]:
                worst = (distance, name, spare)
            if distance > limit:
                beyond.append((distance, name, spare))
        print(f"Check: reach {kind}: worst register {worst[1]} at {worst[0]:.1f} um from {worst[2]}"
              f" (limit {limit:.1f} um, Manhattan between cell centres)")
        for distance, name, spare in sorted(beyond, key=lambda entry: (-entry[0], entry[1])):
            violations.add("reach", f"{name} has no {kind} within {limit:.1f} um, nearest {spare}"
                           f" at {distance:.1f} um", kind)
    return len(registers)


def check_ties(design, masters, plan, spares, ties, violations):
    prefix = plan["prefix"]
    levels = {entry[0]: entry[3] for entry in plan["mix"]}
    used_levels = sorted(set(levels.values()))
    tie_pins = masters[plan["tie_master"]].pins
    for level in used_levels:
        if tie_pins.get(level, [""])[0] != "OUTPUT":
            raise CheckError(f"{plan['tie_master']} has no output {level}")

    # The tie net of each island and level
    tie_nets = {}
    for tie, island in ties.items():
        for pin in masters[plan["tie_master"]].outputs():
            nets = design.pin_nets.get((tie, pin), [])
            if pin not in used_levels:
                for net in nets:
                    if len(design.nets[net]) > 1:
                        violations.add("tie", f"{tie} {pin} drives {net}, the plan ties nothing {pin}")
                continue
            if not nets:
                violations.add("tie", f"{tie} {pin} drives no net")
                continue
            net = nets[0]
            expected = f"{island}_tie_{pin.lower()}"
            if not net.startswith(prefix):
                violations.add("prefix", f"tie net {net} of {tie} lacks {prefix}")
            elif net != expected:
                violations.add("tie", f"tie net of {tie} is {net}, not {expected}")
            tie_nets[net] = (island, pin)
    for net in design.nets:
        if net.startswith(prefix) and net not in tie_nets:
            violations.add("tie", f"net {net} carries {prefix} but no tie cell of the plan drives it")

    # Nothing but the island's tie and spare inputs on a tie net
    renamed = set()
    for net, (island, level) in sorted(tie_nets.items()):
        for inst, pin in design.nets[net]:
            if inst in ties and ties[inst] == island and pin == level:
                continue
            if inst in spares:
                spare_island, kind = spares[inst]
                master = masters[design.components[inst][0]]
                if spare_island == island and levels[kind] == level and pin in master.inputs():
                    continue
            violations.add("tie", f"tie net {net} connects {inst} {pin}, no {level} input of {island}'s spares")
            if inst != "PIN" and not inst.startswith(prefix):
                renamed.add(inst)
                violations.add("prefix", f"{inst} {pin} is on tie net {net}, a spare that lacks {prefix}")

    # Every spare input on its island's tie net, every output open
    inputs = outputs = 0
    for name, (island, kind) in sorted(spares.items()):
        master = masters[design.components[name][0]]
        expected = f"{island}_tie_{levels[kind].lower()}"
        for pin in master.inputs():
            inputs += 1
            nets = design.pin_nets.get((name, pin), [])
            if not nets:
                violations.add("tie", f"{name} {pin} floats, on no net")
            elif len(nets) > 1:
                violations.add("tie", f"{name} {pin} is on {len(nets)} nets")
            elif tie_nets.get(nets[0]) != (island, levels[kind]) or nets[0] != expected:
                violations.add("tie", f"{name} {pin} is on {nets[0]}, not its tie net {expected}")
        for pin in master.outputs():
            outputs += 1
            for net in design.pin_nets.get((name, pin), []):
                if len(design.nets[net]) > 1:
                    violations.add("tie", f"output {name} {pin} is on {net} with {len(design.nets[net]) - 1} more pins")
    for (inst, pin) in list(design.pin_nets):
        if inst in spares and pin not in masters[design.components[inst][0]].pins:
            violations.add("tie", f"{inst} has no pin {pin}, but a net lists it")
    summary = (f"Check: ties: {inputs} spare inputs on their island's tie net at the plan's level,"
               f" {outputs} spare outputs open, {len(tie_nets)} tie nets")
    return tie_nets, renamed, summary


def check_scan(design, plan, spares, ties, tie_nets, renamed, chains, chains_path, violations):
    cells = set(spares) | set(ties)
    if chains is not None:
        listed = 0
        for chain, names in sorted(chains.items()):
            for name in names:
                listed += 1
                if name in cells or name in renamed or name.startswith(plan["prefix"]):
                    violations.add("chain", f"{name} is in chain {chain} of {chains_path}")
        chain_text = (f"{violations.count('chain')} spares among the {listed} cells in {len(chains)}"
                      f" chains of {chains_path}")
    else:
        chain_text = "no chain list given"
    shared = 0
    for net, connections in sorted(design.nets.items()):
        if net in tie_nets:
            continue
        own = [connection for connection in connections if connection[0] in cells]
        others = [connection for connection in connections if connection[0] not in cells]
        if own and others:
            shared += 1
            inst, pin = own[0]
            violations.add("chain", f"{inst} {pin} shares net {net} with non-spare {' '.join(others[0])}")
    print(f"Check: scan: {chain_text}, {shared} nets that join a spare pin to a non-spare cell")


def report_share(design, masters, cells):
    """The spares' share of the placed standard cells and taps, by count and area, fill and decap aside."""
    count = area = spare_count = spare_area = 0
    for name, (master, place) in design.components.items():
        if place is None or master not in masters or SPACER.match(master):
            continue
        width, height = masters[master].size
        count += 1
        area += width * height
        if name in cells:
            spare_count += 1
            spare_area += width * height
    if not count:
        raise CheckError("no placed standard cell in the DEF")
    print(f"Check: share: {spare_count} of {count} placed cells ({100 * spare_count / count:.2f}%),"
          f" {spare_area:.0f} of {area:.0f} um2 ({100 * spare_area / area:.2f}%), fill and decap aside")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    masters = read_lef(args.lef)
    for name in [entry[1] for entry in plan["mix"]] + [plan["tie_master"]]:
        if name not in masters or masters[name].size is None:
            raise CheckError(f"{name} of the plan is not in the LEF")
    per_island = sum(entry[2] for entry in plan["mix"])
    print(f"Check: plan {args.plan}: prefix {plan['prefix']}, reach {plan['reach']:.1f} um,"
          f" {len(plan['mix'])} kinds and {per_island} spares an island, tie {plan['tie_master']}")
    chains = read_chains(args.chains) if args.chains else None

    prefix = plan["prefix"]
    design = read_def(args.def_path, lambda name, connections: name.startswith(prefix) or any(
        inst.startswith(prefix) for inst, pin in connections))
    for name, (master, place) in design.components.items():
        if (REGISTER.match(master) or name.startswith(prefix)) and (
                master not in masters or masters[master].size is None):
            raise CheckError(f"master {master} of {name} is not in the LEF")
    print(f"Check: DEF {args.def_path}: {len(design.components)} components, {design.net_count} nets")

    violations = Violations()
    islands, spares, ties = island_cells(design, plan, violations)
    if not islands:
        raise CheckError(f"no {prefix} island in the DEF")
    check_mix(islands, plan, violations)
    tie_nets, renamed, tie_summary = check_ties(design, masters, plan, spares, ties, violations)
    print(f"Check: prefix: {len(spares) + len(ties)} cells and {len(tie_nets)} tie nets carry {prefix},"
          f" violations {violations.count('prefix')}")
    registers = check_reach(design, masters, plan, spares, violations)
    print(f"Check: reach: {registers} registers, violations {violations.count('reach')}")
    print(tie_summary)
    check_scan(design, plan, spares, ties, tie_nets, renamed, chains, args.chains, violations)
    print(f"Check: totals: {len(islands)} islands, {len(spares)} spares, {len(ties)} ties,"
          f" {len(spares) + len(ties)} cells added")
    report_share(design, masters, set(spares) | set(ties))

    if violations.lists:
        violations.report()
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"Error: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("Error: the check stopped")
        sys.exit(2)
