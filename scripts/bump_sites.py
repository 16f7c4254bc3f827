#!/usr/bin/env python3
"""Feed points of the supply nets at the assumed bump sites, for static IR drop.

usage: bump_sites.py LAYOUT.def OUT.toml [--shift DX,DY | --sweep SWEEP_DIR]

The chip's bump plan is not known yet, so the specification (section Layers
and power) assumes bumps on a 50 um pitch per net, VDD and VSS taking turns
every 25 um along each row, with the rows 50 um apart and staggered. One row
runs ROW_Y above the die's lower edge, which puts a row over the middle of the
macro band (rows at 11.7, 61.7 and 111.7 um), and the columns are centred on
the die. Each bump is taken as a 16 um square pad
that feeds every M9 strap of its net under it, at points 2 um apart along the
strap. A pad that overhangs the die feeds the part of the strap under it. The
wide straps over the macro band are fed only where they lie wholly under a
pad.
--shift moves the whole array, to show how much the drop depends on it.
--sweep takes the shift of the worst phase that scripts/ir_sweep.py found on
this very layout (SWEEP_DIR/worst.json), and refuses a sweep of another one.
"""

import hashlib
import json
import pathlib
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 2.0
WIDE = 2.0
ROW_Y = 61.7
NETS = ("VDD", "VSS")


def read_def(path):
    die = None
    straps = {net: [] for net in NETS}
    dbu = None
    net = None
    in_special = False
    with open(path) as layout:
        for line in layout:
            if dbu is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    dbu = float(found.group(1))
                    continue
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(v) for v in found.groups()]
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                continue
            if net not in straps or " M9 " not in line or "STRIPE" not in line:
                continue
            found = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if not found:
                raise SystemExit(f"unparsed M9 strap line: {line.strip()}")
            width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                raise SystemExit(f"M9 strap is not vertical: {line.strip()}")
            straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2)), int(width)))
    if dbu is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    for name, found in straps.items():
        if not found:
            raise SystemExit(f"{path}: no M9 straps on {name}")
    return dbu, [v / dbu for v in die], {n: [(x / dbu, a / dbu, b / dbu, w / dbu) for x, a, b, w in s]
                                        for n, s in straps.items()}


def sites(die, shift_x=0.0, shift_y=0.0):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) // (PITCH / 2))
    first_x = x0 + ((x1 - x0) - (columns - 1) * PITCH / 2) / 2 + shift_x
    row_y = y0 + ROW_Y + shift_y
    while row_y - PITCH + PAD / 2 > y0:
        row_y -= PITCH
    row = 0
    while row_y - PAD / 2 < y1:
        for column in range(-1, columns + 1):
            x = first_x + column * PITCH / 2
            if x + PAD / 2 <= x0 or x - PAD / 2 >= x1:
                continue
            yield NETS[(row + column) % 2], x, row_y
        row += 1
        row_y += PITCH


def sweep_shift(layout, folder):
    worst = pathlib.Path(folder) / "worst.json"
    if not worst.is_file():
        raise SystemExit(f"{worst}: no whole sweep of the layout there (scripts/ir_sweep.py)")
    found = json.loads(worst.read_text())
    with open(layout, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()
    if found["sha256"] != digest:
        raise SystemExit(f"{worst}: the sweep ran on another layout ({found['layout']}) than {layout}")
    return tuple(float(v) for v in found["shift"])


def main():
    args = sys.argv[1:]
    shift = (0.0, 0.0)
    if len(args) == 4 and args[2] == "--shift":
        shift = tuple(float(v) for v in args[3].split(","))
        args = args[:2]
    elif len(args) == 4 and args[2] == "--sweep":
        shift = sweep_shift(args[0], args[3])
        args = args[:2]
    if len(args) != 2:
        raise SystemExit(__doc__)
    dbu, die, straps = read_def(args[0])
    points = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    for net, bx, by in sites(die, *shift):
        fed = 0
        for x, y1, y2, width in straps[net]:
            # The analysis feeds a square as wide as the strap around each
            # point, so a strap wider than a standard one counts only where
            # that square lies wholly under the pad.
            wide = width > WIDE
            reach = PAD / 2 - width / 2 if wide else PAD / 2 + width / 2
            if abs(x - bx) > reach:
                continue
            margin = width / 2 if wide else 0.0
            low = max(y1 + margin, by - PAD / 2 + margin)
            high = min(y2 - margin, by + PAD / 2 - margin)
            y = low
            while y <= high + 1e-6:
                points[net].append((x, y))
                fed += 1
                y += STEP
        if not fed:
            # Only a pad that overhangs the die may miss every strap.
            inside = die[0] + PAD / 2 <= bx <= die[2] - PAD / 2 and die[1] + PAD / 2 <= by <= die[3] - PAD / 2
            if inside:
                raise SystemExit(f"bump of {net} at ({bx:.1f}, {by:.1f}) lies over no strap of its net")
            continue
        bumps[net] += 1
    with open(args[1], "w") as out:
        out.write("# Generated by scripts/bump_sites.py from the layout's M9 straps; do not edit.\n")
        out.write(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps on a {PITCH:.0f} um pitch per net, "
                  f"{PAD:.0f} um pads, one row {ROW_Y} um above the die's edge"
                  + (f", the array shifted by {shift[0]}, {shift[1]} um" if any(shift) else "") + "\n")
        out.write("[power]\n")
        for net in NETS:
            # sorted, so that the file does not follow the order of the DEF
            text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
            out.write(f"sources.{net} = [{text}]\n")
    print(f"bump sites: {bumps['VDD']} VDD, {bumps['VSS']} VSS; "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
