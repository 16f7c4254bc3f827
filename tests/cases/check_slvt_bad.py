#!/usr/bin/env python3
"""Bad input for the SLVT rule of the floorplan check: a layout with every other LVT cell made SLVT."""
import re
import sys

# Fill, decap and tap cells do not count towards the share, so they are left alone.
LVT_CELL = re.compile(r"^(?!FILLER|DECAP|TAPCELL)(\w+)_ASAP7_75t_L$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_slvt_bad.py DEF COPY")
    source, copy = sys.argv[1], sys.argv[2]
    components = False
    cells = 0
    swapped = 0
    with open(source) as text, open(copy, "w") as out:
        for line in text:
            if line.startswith("COMPONENTS "):
                components = True
            elif line.startswith("END COMPONENTS"):
                components = False
            elif components and line.lstrip().startswith("- "):
                fields = line.split()
                match = LVT_CELL.match(fields[2])
                if match:
                    cells += 1
                    if cells % 2:
                        fields[2] = match.group(1) + "_ASAP7_75t_SL"
                        line = "    " + " ".join(fields) + "\n"
                        swapped += 1
            out.write(line)
    if not swapped:
        sys.exit(f"{source}: no LVT cells to swap")
    print(f"{copy}: {swapped} of {cells} LVT cells made SLVT")


if __name__ == "__main__":
    main()
