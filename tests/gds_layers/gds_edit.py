#!/usr/bin/env python3
"""Writes the edited GDS copies that the layer comparison is tested on."""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    db = None

BGNLIB = 0x01
BGNSTR = 0x05
# 2001-02-03 04:05:06, twice: last modification and last access
DATES = b"".join(value.to_bytes(2, "big") for value in (101, 2, 3, 4, 5, 6) * 2)


def rewrite_dates(source, target):
    """Copies the file record by record with every library and cell date replaced."""
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    dates = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_edit: {source} ends inside a record header")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_edit: record at byte {position} of {source} has length {length}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(DATES):
                sys.exit(f"gds_edit: date record at byte {position} of {source} has length {length}")
            if data[position + 4:position + length] != DATES:
                data[position + 4:position + length] = DATES
                dates += 1
        position += length
        if kind == 0x04:
            break
    else:
        sys.exit(f"gds_edit: {source} has no ENDLIB record")
    with open(target, "wb") as handle:
        handle.write(data)
    print(f"gds_edit: {dates} date records rewritten, {position} bytes")
    if dates == 0:
        sys.exit("gds_edit: no date record was changed")


def move_shape(source, target, cell_name, layer, datatype, distance):
    """Moves the first polygon, box or path of one cell on one layer by distance um in x and y."""
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"gds_edit: no cell {cell_name} in {source}")
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"gds_edit: no layer {layer}/{datatype} in {source}")
    shape = next((shape for shape in cell.shapes(index).each()
                  if shape.is_box() or shape.is_polygon() or shape.is_path()), None)
    if shape is None:
        sys.exit(f"gds_edit: {cell_name} has no polygon, box or path on {layer}/{datatype}")
    before = str(shape)
    shape.transform(db.DTrans(distance, distance))
    layout.write(target)
    print(f"gds_edit: {cell_name} {layer}/{datatype}: {before} moved to {shape}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("dates", "move"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell")
    parser.add_argument("--layer", help="LAYER/DATATYPE")
    parser.add_argument("--distance", type=float, default=1.0)
    args = parser.parse_args()
    if args.mode == "dates":
        rewrite_dates(args.source, args.target)
        return
    if db is None:
        sys.exit("gds_edit: the klayout module is missing")
    if not args.cell or not args.layer:
        sys.exit("gds_edit: move needs --cell and --layer")
    layer, _, datatype = args.layer.partition("/")
    move_shape(args.source, args.target, args.cell, int(layer), int(datatype), args.distance)


if __name__ == "__main__":
    main()
