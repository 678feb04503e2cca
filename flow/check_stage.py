#!/usr/bin/env python3
"""Holds a routed stage's reports to what CI accepts, less what signoff/pending lists."""

import argparse
import fnmatch
import pathlib
import re
import sys

DESIGN = "bagley_dml"
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
MODES = ("func", "shift", "capture", "test_pins")
ZERO_BY_MODE = ("unconstrained_endpoints", "unmatched_constraints")
ZERO = ("illegal_macros", "unconnected_supply_pins", "unrouted_nets")
LISTABLE = ("drc_violations", "antenna_violations")


def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def listed(keys, *candidates):
    return any(fnmatch.fnmatchcase(candidate, key) for key in keys for candidate in candidates)


# A listed slack miss holds the figure that its row gives, "-1.365 ns at ss on 2 endpoints": a worse
# slack, more endpoints, another corner or a row without that figure is a miss again.
LISTED_SLACK = re.compile(r"^(-?\d+\.\d+) ns at (ss|ff) on (\d+) endpoints?\b")
CORNER_NAMES = {"slow": "ss", "fast": "ff"}


def listed_slack(rows, candidates, corner, worst, failing):
    keys = [key for key in rows if any(fnmatch.fnmatchcase(candidate, key) for candidate in candidates)]
    if not keys:
        return None
    for key in keys:
        figure = LISTED_SLACK.match(rows[key])
        if not figure:
            continue
        listed_worst, listed_corner, listed_failing = float(figure[1]), figure[2], int(figure[3])
        if listed_corner == CORNER_NAMES[corner] and worst >= listed_worst - 0.0005 and failing <= listed_failing:
            return f"listed in pending ({key}, {listed_worst:.3f} ns on {listed_failing})"
    return False


def read_report(path, routed):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] in ZERO_BY_MODE and len(fields) == 3 and fields[1] in MODES:
                figures[(fields[0], fields[1])] = int(fields[2])
            elif fields[0] in ZERO + LISTABLE and len(fields) == 2:
                figures[(fields[0],)] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise SystemExit(f"{path}:{number}: line not understood: {line}")
    wanted = [(name, mode) for name in ZERO_BY_MODE for mode in MODES]
    wanted += [("illegal_macros",), ("unconnected_supply_pins",)]
    if routed:
        wanted += [("unrouted_nets",), ("drc_violations",), ("antenna_violations",)]
    missing = [" ".join(key) for key in wanted if key not in figures]
    if missing:
        raise SystemExit(f"{path}: no figure for {', '.join(missing)}")
    return figures


def read_slack(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["mode", "clock", "corner", "check"]:
        raise SystemExit(f"{path}: not a slack table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 7 or fields[0] not in MODES or fields[2] not in CORNERS:
            raise SystemExit(f"{path}:{number}: line not understood: {line}")
        mode, clock, corner, check, worst, total, failing = fields
        if worst == "-":
            continue
        try:
            rows.append((mode, clock, corner, check, float(worst), float(total), int(failing)))
        except ValueError:
            raise SystemExit(f"{path}:{number}: line not understood: {line}")
    if not rows:
        raise SystemExit(f"{path}: no slack read")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("slack", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--routed", action="store_true", help="the stage is routed in detail")
    arguments = parser.parse_args()

    for path in (arguments.report, arguments.slack, arguments.pending):
        if not path.is_file():
            raise SystemExit(f"{path}: missing")
    rows = pending_rows(arguments.pending)
    keys = list(rows)
    figures = read_report(arguments.report, arguments.routed)
    misses = []

    for key, value in sorted(figures.items()):
        name = key[0]
        if name == "drc_violations":
            if value and not listed(keys, f"{DESIGN}:drc", "route_drc"):
                misses.append(f"{value} router violations")
        elif name == "antenna_violations":
            if value and not listed(keys, f"{DESIGN}:antennas", "route_antennas"):
                misses.append(f"{value} antenna violations")
        elif value:
            misses.append(f"{' '.join(key)}: {value}")

    for mode, clock, corner, check, worst, total, failing in read_slack(arguments.slack):
        if worst >= 0:
            continue
        item = f"{check}/{mode}/{CORNERS[corner]}"
        text = f"{check} {mode} {clock} {corner}: {worst:.3f} ns, {total:.3f} ns over {failing} endpoints"
        verdict = listed_slack(rows, (f"{DESIGN}:slack", f"{DESIGN}:slack:{item}", f"route_{check}_{mode}_{clock}"),
                               corner, worst, failing)
        if verdict:
            print(f"{verdict}: {text}")
            continue
        if verdict is False:
            text += ", worse than or not as signoff/pending lists it"
        misses.append(text)

    for text in misses:
        print(f"MISS {text}")
    print(f"{arguments.report.name}: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
