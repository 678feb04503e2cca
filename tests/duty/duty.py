#!/usr/bin/env python3
"""Compares the enable duty of every functional gate in a simulation log with a table."""

import argparse
import re
import sys

DUTY = re.compile(r"^DUTY (\S+) clocks (\d+) enabled (\d+) pulses (\d+)\s*$")


def glob_match(pattern, name):
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].rstrip("\n")
            if not text.strip():
                continue
            fields = text.split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                rows.append((fields[0].strip(), float(fields[1]), float(fields[2]), number))
            except ValueError:
                raise SystemExit(f"DUTY FAIL {path}:{number}: expected pattern, duty and tolerance, tab-separated")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("table")
    parser.add_argument("--prefix", default="", help="scope removed from each gate's path, e.g. bagley_dml_tb.dut.")
    args = parser.parse_args()

    rows = read_table(args.table)
    gates = []
    with open(args.log) as handle:
        for line in handle:
            if line.startswith("DUTY"):
                match = DUTY.match(line)
                if not match:
                    print(f"DUTY FAIL unreadable line: {line.strip()}")
                    return 1
                path = match.group(1)
                if path.endswith(".u_duty"):
                    path = path[:-len(".u_duty")]
                if args.prefix and path.startswith(args.prefix):
                    path = path[len(args.prefix):]
                gates.append((path, int(match.group(2)), int(match.group(3)), int(match.group(4))))

    failures = []
    used = set()
    print(f"{'gate':<48} {'clocks':>9} {'enabled':>9} {'duty':>7} {'expected':>9}")
    for path, clocks, enabled, pulses in gates:
        row = next((row for row in rows if glob_match(row[0], path)), None)
        duty = enabled / clocks if clocks else float("nan")
        expected = f"{row[1]:.3f}+-{row[2]:.3f}" if row else "-"
        print(f"{path:<48} {clocks:>9} {enabled:>9} {duty:>7.4f} {expected:>9}")
        if clocks == 0:
            failures.append(f"{path}: no clock edge while running")
            continue
        if pulses != enabled:
            failures.append(f"{path}: {pulses} gated clock pulses for {enabled} enabled edges")
        if row is None:
            failures.append(f"{path}: not in the table")
            continue
        used.add(row[3])
        if abs(duty - row[1]) > row[2]:
            failures.append(f"{path}: duty {duty:.4f}, expected {row[1]:.3f} +- {row[2]:.3f} (table line {row[3]})")
    for pattern, duty, tolerance, number in rows:
        if number not in used:
            print(f"note: table line {number} ({pattern}) matches no gate")

    if not gates:
        failures.append("no functional gate found in the log")
    for failure in failures:
        print(f"  {failure}")
    if not gates:
        print("DUTY FAIL no functional gate")
        return 1
    if failures:
        print(f"DUTY FAIL {len(failures)} of {len(gates)} gates")
        return 1
    print(f"DUTY PASS {len(gates)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
