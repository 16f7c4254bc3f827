#!/usr/bin/env python3
"""Bad input for the DRC stand-in on unjudged windows: the ECO's GDS with an
M3 sliver 10 nm wide (the kit's rule M3.W.1 asks 18 nm) at the middle of one
window, and a window table that lists only that window as not judged."""
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drc_rest_bad.py GDS COPY.gds TABLE.tsv COLUMN:ROW")
    source, copy, table, window = sys.argv[1:]
    column, row = (int(value) for value in window.split(":"))
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / math.ceil(die.width() / WINDOW_UM)
    height = die.height() / math.ceil(die.height() / WINDOW_UM)
    x = die.left + (column + 0.5) * width
    y = die.bottom + (row + 0.5) * height
    top.shapes(layout.layer(30, 0)).insert(db.DBox(x - 0.005, y - 0.15, x + 0.005, y + 0.15))
    layout.write(copy)
    with open(table, "w") as out:
        out.write("run\tdrc\twindows\tnew\tunion\tfailed items\twindows judged (column:row)\n")
        out.write(f"# not judged by any run: {column}:{row}\n")
    print(f"{copy}: M3 sliver of 10 x 300 nm at ({x:.3f}, {y:.3f}) um, window {column}:{row}")


if __name__ == "__main__":
    main()
