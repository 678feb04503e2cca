#!/usr/bin/env python3
"""Stage-by-stage difference of one timing path between two layouts of one design.

Reads the first path of each report that flow/liberty_trace.tcl wrote (before and after), pairs the
path's points in order, and prints each point whose delay moved, with the net it lies on, whether
that net's wiring differs between the layouts (the nets of flow/rerouted_nets.py's JSON record), and
the place of the point's cell in the after DEF. The sums tell how much of the slack's change lies on
rerouted nets and how much on the clock paths. Any line of a report that it cannot read stops it.
"""

import argparse
import json
import re
import sys

POINT = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[-0-9.]+)\s+)?(?P<slew>[-0-9.]+)\s+(?P<delay>[-0-9.]+)\s+"
    r"(?P<time>[-0-9.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<master>[^)]+)\)\s*$"
)
PORT = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[-0-9.]+)\s+)?(?P<slew>[-0-9.]+)\s+(?P<delay>[-0-9.]+)\s+"
    r"(?P<time>[-0-9.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<master>in|out)\)\s*$"
)
NET = re.compile(r"^\s+(?P<net>\S+) \(net\)\s*$")
ADJUST = re.compile(r"^\s+(?P<delay>-?[0-9.]+)\s+(?P<time>-?[0-9.]+)\s+(?:[\^v] )?(?P<what>[a-z].*\S)\s*$")
HEADER = re.compile(r"^\s*(Startpoint|Endpoint|Path Group|Path Type|Fanout|-{10,}|\(.*\))")
SLACK = re.compile(r"^\s+(?P<slack>-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")
TIMES = re.compile(r"^\s+(?P<time>-?[0-9.]+)\s+data (arrival|required) time\s*$")


class TraceError(Exception):
    pass


def read_path(path):
    """The first path of a report: its points in order, each with section, pin, delay and net."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    points, section, started, slack, net = [], "launch", False, None, None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if started:
                break
            started = True
            continue
        if not started or not line.strip() or line.startswith("#"):
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match["slack"])
            break
        if HEADER.match(line) or TIMES.match(line):
            continue
        match = NET.match(line)
        if match:
            net = match["net"]
            if points:
                points[-1]["net"] = net
            continue
        match = POINT.match(line) or PORT.match(line)
        if match:
            points.append({"section": section, "pin": match["pin"], "edge": match["edge"],
                           "master": match["master"], "delay": float(match["delay"]),
                           "cap": float(match["cap"]) if match["cap"] else None,
                           "output": match["cap"] is not None, "net": None, "clock": False, "line": number})
            continue
        match = ADJUST.match(line)
        if match:
            what = match["what"]
            if what.startswith("clock ") and "edge" in what:
                section = "launch" if not points else "capture"
            points.append({"section": section, "pin": what, "edge": "", "master": "", "net": None,
                           "delay": float(match["delay"]), "cap": None, "output": False, "clock": False,
                           "line": number})
            continue
        raise TraceError(f"{path}:{number}: unread line: {line.strip()}")
    if not started or slack is None:
        raise TraceError(f"{path}: no whole path with a slack")
    return points, slack


def mark_clock_paths(points):
    """Points up to the launch register's clock pin, and the capture side, are clock path."""
    seen_launch_clock = False
    for point in points:
        if point["section"] == "capture":
            point["clock"] = True
        elif not seen_launch_clock:
            point["clock"] = True
            if point["pin"].endswith("/CLK") or point["pin"].endswith("/CLK_N") or point["pin"].endswith("/GATE"):
                seen_launch_clock = True


def read_places(def_path):
    """Cell name to (x, y) in um from a DEF's COMPONENTS."""
    places, units, in_components = {}, None, False
    try:
        handle = open(def_path)
    except OSError as error:
        raise TraceError(f"{def_path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"^\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match[1].replace("\\", "")] = (int(match[2]), int(match[3]))
    if units is None or not places:
        raise TraceError(f"{def_path}: no units or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def read_couplings(spef_path, wanted):
    """Total and per-neighbour coupling capacitance (pF) of the wanted nets in a SPEF."""
    names, nets, current, section, in_map = {}, {"": set()}, None, None, False
    try:
        handle = open(spef_path)
    except OSError as error:
        raise TraceError(f"{spef_path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if re.match(r"^\*\d+ ", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                nets[""].add(name)
                current = name if name in wanted else None
                if current:
                    nets[current] = {"total": float(fields[2]), "coupling": {}}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    others = [names.get(node.rsplit(":", 1)[0], node.rsplit(":", 1)[0]).replace("\\", "")
                              for node in fields[1:3]]
                    other = others[1] if others[0] == current else others[0]
                    if other != current:
                        coupling = nets[current]["coupling"]
                        coupling[other] = coupling.get(other, 0.0) + float(fields[3])
                elif len(fields) != 3:
                    raise TraceError(f"{spef_path}: unread capacitance line: {line.strip()}")
    all_nets = nets.pop("")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise TraceError(f"{spef_path}: no net {', '.join(missing)}")
    return nets, all_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report of the earlier layout")
    parser.add_argument("--after", required=True, help="report of the later layout")
    parser.add_argument("--rerouted", required=True, help="flow/rerouted_nets.py's JSON record")
    parser.add_argument("--def", dest="def_path", required=True, help="the later layout's DEF")
    parser.add_argument("--floor", type=float, default=0.05, help="smallest move printed, ps")
    parser.add_argument("--spef-before", help="SPEF of the earlier layout, for the loads that moved")
    parser.add_argument("--spef-after", help="SPEF of the later layout")
    parser.add_argument("--load-floor", type=float, default=0.1, help="smallest load move followed, fF")
    args = parser.parse_args()
    try:
        before, slack_before = read_path(args.before)
        after, slack_after = read_path(args.after)
        rerouted = json.load(open(args.rerouted))["nets"]
        places = read_places(args.def_path)
    except (TraceError, OSError, KeyError, ValueError) as error:
        print(f"Liberty trace: {error}")
        return 2
    if [(p["section"], p["pin"]) for p in before] != [(p["section"], p["pin"]) for p in after]:
        print("Liberty trace: the two paths pass other points")
        for b, a in zip(before, after):
            if b["pin"] != a["pin"]:
                print(f"  first difference: {b['pin']} and {a['pin']}")
                break
        return 1
    mark_clock_paths(after)
    total = {"data, rerouted": 0.0, "data, not rerouted": 0.0, "clock, rerouted": 0.0,
             "clock, not rerouted": 0.0, "check": 0.0}
    print(f"slack before {slack_before:+.5f} ns, after {slack_after:+.5f} ns, "
          f"change {(slack_after - slack_before) * 1e3:+.2f} ps")
    spares = [place for name, place in places.items() if name.startswith("spare_")]
    print(f"{'side':8} {'section':8} {'ps':>7} {'load fF':>7}  {'point':36} {'net':10} {'rerouted':34} "
          f"{'place (um)':14} nearest spare (um)")
    for b, a in zip(before, after):
        change = (a["delay"] - b["delay"]) * 1e3
        if not a["master"]:
            total["check"] += change
            if abs(change) >= args.floor:
                print(f"{'check':8} {a['section']:8} {change:+7.2f}  {a['pin']}")
            continue
        # A cell's delay follows the load of the net it drives; a wire's delay, the net into the pin
        net = a["net"] if a["output"] else _net_into(after, a)
        cause = rerouted.get(net) if net else None
        side = "clock" if a["clock"] else "data"
        key = f"{side}, {'rerouted' if cause else 'not rerouted'}"
        total[key] += change
        if abs(change) >= args.floor:
            cell = a["pin"].rsplit("/", 1)[0]
            place = places.get(cell)
            where = f"{place[0]:7.1f} {place[1]:6.1f}" if place else "port"
            nearest = (min(((x - place[0]) ** 2 + (y - place[1]) ** 2) ** 0.5 for x, y in spares)
                       if place and spares else None)
            note = (f"{cause['class']}, {cause['nearest_new_cell']} {cause['distance_um']:.1f} um"
                    if cause else "-")
            load = (f"{(a['cap'] - b['cap']) * 1e3:+7.2f}" if a["cap"] is not None and b["cap"] is not None
                    else "")
            print(f"{side:8} {a['section']:8} {change:+7.2f} {load:>7}  {a['pin']:36} {net or '-':10} {note:34} "
                  f"{where:14} {'' if nearest is None else f'{nearest:.1f}'}")
    if args.spef_before and args.spef_after:
        loads = sorted({a["net"] for a, b in zip(after, before) if a["cap"] is not None and b["cap"] is not None
                        and a["net"] and abs(a["cap"] - b["cap"]) * 1e3 >= args.load_floor})
        try:
            coupled_before, _ = read_couplings(args.spef_before, set(loads))
            coupled_after, nets_after = read_couplings(args.spef_after, set(loads))
        except TraceError as error:
            print(f"Liberty trace: {error}")
            return 2
        print(f"nets whose load moved by {args.load_floor} fF or more, by neighbour (fF of coupling):")
        for net in loads:
            b, a = coupled_before[net], coupled_after[net]
            print(f"  {net}: total {b['total'] * 1e3:.2f} -> {a['total'] * 1e3:.2f} fF, "
                  f"{'rerouted' if net in rerouted else 'wiring unchanged'}")
            for other in sorted(set(b["coupling"]) | set(a["coupling"]),
                                key=lambda o: a["coupling"].get(o, 0.0) - b["coupling"].get(o, 0.0)):
                change = (a["coupling"].get(other, 0.0) - b["coupling"].get(other, 0.0)) * 1e3
                if abs(change) >= 0.01:
                    cause = rerouted.get(other)
                    if cause:
                        kind = f"{cause['class']} ({cause['nearest_new_cell']} at {cause['distance_um']:.1f} um)"
                    elif other not in nets_after:
                        kind = "a pin of this cell, on the net that the pin joins"
                    else:
                        kind = "wiring unchanged"
                    print(f"    {change:+.3f} {other} ({kind})")
    print("sums (ps; data and launch clock add to the arrival, capture clock and check to the required time):")
    for key, value in total.items():
        print(f"  {key:20} {value:+7.2f}")
    return 0


def _net_into(points, point):
    """The net that ends at an input pin: the one named after the previous output."""
    index = points.index(point)
    for earlier in reversed(points[:index]):
        if earlier["section"] != point["section"] and earlier["master"]:
            break
        if earlier["net"]:
            return earlier["net"]
    return None


if __name__ == "__main__":
    sys.exit(main())
