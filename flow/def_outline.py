#!/usr/bin/env python3
"""Writes a DEF of a layout's outline and pins alone: the header to DIEAREA and the PINS section."""

import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    data = open(args.def_file, "rb").read()
    lines = data.decode().splitlines()
    header = []
    pins = []
    section = None
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if section is None and word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            header.append(line)
        elif word == "PINS":
            section = "pins"
            pins.append(line)
        elif section == "pins":
            pins.append(line)
            if line.strip() == "END PINS":
                section = "done"
    needed = ("VERSION", "DESIGN", "UNITS", "DIEAREA")
    found = [line.split()[0] for line in header]
    missing = [word for word in needed if word not in found]
    if missing or not pins or pins[-1].strip() != "END PINS":
        sys.exit(f"def_outline: {args.def_file} lacks {', '.join(missing) or 'a whole PINS section'}")

    digest = hashlib.sha256(data).hexdigest()
    with open(args.output, "w") as out:
        out.write(f"# Outline and pins of a layout, written by flow/def_outline.py from a final DEF\n")
        out.write(f"# with SHA-256 {digest}\n")
        out.write("\n".join(header + pins + ["END DESIGN"]) + "\n")
    count = sum(1 for line in pins if line.lstrip().startswith("- "))
    print(f"def_outline: {count} pins of {args.def_file}")


if __name__ == "__main__":
    main()
