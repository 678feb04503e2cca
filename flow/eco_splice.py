#!/usr/bin/env python3
"""Writes a released DEF with the touched nets' connections and wiring from a scratch DEF."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def net_entries(path):
    """The NETS section of a DEF: its header line, and each entry's name and text, in order."""
    with open(path) as handle:
        lines = handle.readlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"{path}: no single NETS section")
    start, end = starts[0], ends[0]
    entries = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            match = re.match(r"- (\S+)", stripped)
            if not match:
                raise SpliceError(f"{path}: net entry expected, read: {stripped[:80]}")
            current = [match.group(1), []]
        current[1].append(line)
        if stripped.endswith(";"):
            entries.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        raise SpliceError(f"{path}: net {current[0]} has no end")
    return lines, start, end, entries


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            touched = [line.strip() for line in handle if line.strip()]
        if not touched:
            raise SpliceError(f"{args.nets}: no nets")
        wanted = {escaped(name) for name in touched} | set(touched)

        lines, start, end, released = net_entries(args.released)
        _, _, _, routed = net_entries(args.routed)
        routed_by_name = {name: text for name, text in routed if name in wanted}
        found = {name for name in routed_by_name}
        missing = [name for name in touched if name not in found and escaped(name) not in found]
        if missing:
            raise SpliceError(f"{args.routed}: touched nets not found: {' '.join(missing)}")

        output = []
        replaced = set()
        for name, text in released:
            if name in routed_by_name:
                output.append(routed_by_name[name])
                replaced.add(name)
            else:
                output.append(text)
        added = [name for name in routed_by_name if name not in replaced]
        for name in added:
            output.append(routed_by_name[name])

        header = f"NETS {len(released) + len(added)} ;\n"
        with open(args.output, "w") as handle:
            handle.writelines(lines[:start])
            handle.write(header)
            handle.writelines(output)
            handle.writelines(lines[end:])
    except (OSError, SpliceError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        return 2
    print(f"eco_splice: {len(replaced)} nets replaced, {len(added)} added, {len(released) + len(added)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
