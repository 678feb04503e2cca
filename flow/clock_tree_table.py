#!/usr/bin/env python3
"""Joins the clock tree check's reports, one corner each, into one table with their verdicts."""

import argparse
import pathlib
import re
import sys

TREE_HEADER = ["mode", "clock", "domain", "corner", "sinks", "earliest", "latest", "skew", "macros"]
PORT_HEADER = ["mode", "clock", "corner", "ports", "mean", "lowest", "highest"]
NUMBER = r"-?[0-9]+\.[0-9]+"
TREE_ROW = re.compile(rf"(\S+) +(\S+) +(\S+) +(\S+) +([0-9]+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +([0-9]+)")
PORT_ROW = re.compile(rf"(\S+) +(\S+) +(\S+) +([0-9]+) +({NUMBER}) +({NUMBER}) +({NUMBER})")
# A port register that the check lists apart (a gate on a port path) and does not hold to the mean
PORT_APART = re.compile(rf"(\S+) (\S+) (\S+): port register (\S+) clocked at ({NUMBER}) ns, ({NUMBER}) from "
                        rf"the mean ({NUMBER}), listed apart")
CORNER_LINE = re.compile(r"Corner (\S+): (?:.* )?sky130_fd_sc_hd__(\S+)(?: .*)?")


class Unreadable(Exception):
    pass


def sections(lines):
    groups = [[]]
    for number, line in enumerate(lines, 1):
        if line.strip():
            groups[-1].append((number, line))
        elif groups[-1]:
            groups.append([])
    return [group for group in groups if group]


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no report")
    groups = sections(path.read_text().splitlines())
    if len(groups) < 5:
        raise Unreadable(f"{path}: {len(groups)} sections, not the five of a finished report")
    head, tree, ports, scan_enable, verdict = groups[:5]

    # Title and corner
    if not head[0][1].startswith("Clock tree of "):
        raise Unreadable(f"{path}:{head[0][0]}: not a clock tree report")
    corners = []
    for number, line in head[1:]:
        match = CORNER_LINE.fullmatch(line)
        if not match:
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        corners.append(match.groups())
    if len(corners) != 1:
        raise Unreadable(f"{path}: {len(corners)} corners, not one")
    corner, corner_name = corners[0]

    # Insertion and skew
    if tree[0][1].split() != TREE_HEADER:
        raise Unreadable(f"{path}:{tree[0][0]}: not the insertion table")
    rows = []
    for number, line in tree[1:]:
        match = TREE_ROW.fullmatch(line.strip())
        if not match or match[4] != corner:
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        mode, clock, domain, _, sinks, earliest, latest, skew, macros = match.groups()
        rows.append(dict(mode=mode, clock=clock, domain=domain, corner=corner_name, sinks=int(sinks),
                         earliest=float(earliest), latest=float(latest), skew=float(skew),
                         macros=int(macros)))
    if not rows:
        raise Unreadable(f"{path}: no insertion figures")

    # Port registers and scan_en, checked for form only
    if ports[0][1].split() != PORT_HEADER:
        raise Unreadable(f"{path}:{ports[0][0]}: not the port register table")
    for number, line in ports[1:]:
        if not PORT_ROW.fullmatch(line.strip()) and not PORT_APART.fullmatch(line.strip()):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
    if len(scan_enable) != 1 or not scan_enable[0][1].startswith("scan_en tree: "):
        raise Unreadable(f"{path}:{scan_enable[0][0]}: not the scan_en line")

    # Verdict
    number, line = verdict[0]
    misses = [text.strip() for _, text in verdict[1:]]
    if line == "PASS" and not misses:
        passed = True
    elif re.fullmatch(r"FAIL: ([0-9]+) misses", line) and int(line.split()[1]) == len(misses) > 0:
        passed = False
    else:
        raise Unreadable(f"{path}:{number}: verdict not understood: {line}")
    if len(groups) > 5:
        raise Unreadable(f"{path}:{groups[5][0][0]}: text after the verdict")
    return corner_name, rows, passed, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path, nargs="+")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rows = []
    verdicts = []
    faults = []
    keys_by_corner = {}
    for path in args.reports:
        try:
            corner, report_rows, passed, misses = read_report(path)
        except Unreadable as fault:
            faults.append(str(fault))
            verdicts.append(f"{path.name}: unreadable")
            continue
        if corner in keys_by_corner:
            faults.append(f"{path}: a second report of {corner}")
        keys_by_corner[corner] = {(row["mode"], row["clock"], row["domain"]) for row in report_rows}
        rows += report_rows
        verdicts.append(f"{path.name} ({corner}): {'PASS' if passed else 'FAIL'}")
        faults += [f"{corner}: {text}" for text in misses]

    # Every corner must measure the same clocks and domains
    if keys_by_corner:
        every = set.union(*keys_by_corner.values())
        for corner, keys in keys_by_corner.items():
            for mode, clock, domain in sorted(every - keys):
                faults.append(f"{corner}: no figures for {mode} {clock} {domain}")

    # By clock, then in the reports' own order
    columns = ("clock", "mode", "domain", "corner")
    orders = {name: list(dict.fromkeys(row[name] for row in rows)) for name in columns}
    rows.sort(key=lambda row: tuple(orders[name].index(row[name]) for name in columns))

    line_format = "{:<9} {:<8} {:<13} {:<12} {:>6} {:>6} {:>9} {:>9} {:>7}"
    lines = [line_format.format("clock", "mode", "corner", "domain", "sinks", "macros",
                                "min (ns)", "max (ns)", "skew")]
    for row in rows:
        lines.append(line_format.format(row["clock"], row["mode"], row["corner"], row["domain"], row["sinks"],
                                        row["macros"], f"{row['earliest']:.3f}", f"{row['latest']:.3f}",
                                        f"{row['skew']:.3f}"))
    lines += [""] + verdicts + [""]
    passed = bool(rows) and not faults
    if passed:
        lines.append("PASS")
    else:
        count = len(faults)
        lines.append(f"FAIL: {count} {'fault' if count == 1 else 'faults'}" if faults else "FAIL: no figures")
        lines += [f"  {text}" for text in faults]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
