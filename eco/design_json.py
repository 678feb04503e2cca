#!/usr/bin/env python3
"""Writes the design description of a patched copy, with its sources under the copy's folder."""

import json
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    def moved(path):
        return f"{folder}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
