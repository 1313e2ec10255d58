#!/usr/bin/env python3
"""Copy of a layout with one extra rectangle, to show that the mask comparison catches it."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS file with one extra rectangle.")
    parser.add_argument("source", help="layout to copy (never written)")
    parser.add_argument("copy", help="GDS file to write, under /tmp")
    parser.add_argument("--top", default="cnc", help="cell that receives the rectangle (default cnc)")
    parser.add_argument("--layer", default="90/0", help="GDS layer/datatype (default 90/0, M9)")
    parser.add_argument("--box", help="x1,y1,x2,y2 in um (default a 1 um square at the die centre)")
    arguments = parser.parse_args()

    if not os.path.realpath(arguments.copy).startswith("/tmp/"):
        sys.exit(f"add_shape: the copy must go under /tmp, not {arguments.copy}")
    if os.path.exists(arguments.copy) and os.path.samefile(arguments.source, arguments.copy):
        sys.exit("add_shape: the copy must not overwrite its source")

    layout = db.Layout()
    layout.read(arguments.source)
    if not layout.has_cell(arguments.top):
        sys.exit(f"add_shape: {arguments.source} has no cell {arguments.top}")
    top = layout.cell(arguments.top)

    if arguments.box:
        x1, y1, x2, y2 = (float(value) for value in arguments.box.split(","))
        box = db.DBox(x1, y1, x2, y2)
    else:
        centre = top.dbbox().center()
        box = db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5)

    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(arguments.copy)
    print(f"add_shape: wrote {arguments.copy} with {box} um on {layer}/{datatype} in {arguments.top}")


if __name__ == "__main__":
    main()
