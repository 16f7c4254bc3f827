#!/usr/bin/env python3
"""Write the pin order of each edge, for the neighbours, from the final DEF."""

import re
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

EDGES = ("west", "east", "south", "north")
LINK_RECORD_BITS = 42
LINK_ACK_BITS = 34


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.layer = None
        self.rect = None
        self.x = self.y = None


def read_def(path):
    units = None
    die = None
    tracks = {}
    pins = []
    declared = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("TRACKS"):
                found = TRACKS.match(line)
                axis, start, count, step, layer = found.groups()
                tracks.setdefault((layer, axis), (int(start), int(count), int(step)))
            elif line.startswith("PINS"):
                declared = int(line.split()[1])
            elif line.startswith("END PINS"):
                break
            elif declared is not None:
                start = PIN_START.match(line)
                if start:
                    rest = start.group(2)
                    direction = re.search(r"\+ DIRECTION (\w+)", rest)
                    special = "+ SPECIAL" in rest or re.search(r"\+ USE (POWER|GROUND)", rest)
                    pin = None if special else Pin(start.group(1), direction.group(1) if direction else "")
                    if pin:
                        pins.append(pin)
                    continue
                if pin is None:
                    continue
                found = SHAPE.search(line)
                if found and pin.layer is None:
                    pin.layer = found.group(1)
                    pin.rect = [int(value) for value in found.groups()[1:]]
                found = PLACE.search(line)
                if found:
                    if found.group(3) != "N":
                        sys.exit(f"pin_order: {pin.name} is placed {found.group(3)}, only N is read")
                    x0, y0, x1, y1 = pin.rect
                    pin.x = int(found.group(1)) + (x0 + x1) // 2
                    pin.y = int(found.group(2)) + (y0 + y1) // 2
                    pin.size = (x1 - x0, y1 - y0)
    if units is None or die is None or declared is None:
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")
    unplaced = [pin.name for pin in pins if pin.x is None or pin.layer is None]
    if unplaced:
        sys.exit(f"pin_order: {len(unplaced)} pins without a placed shape, as {unplaced[:5]}")
    return units, die, tracks, pins


def edge_of(pin, die):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x,
                 "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(distances, key=distances.get)


def interface_of(name):
    bit = BIT.match(name)
    bus, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
    if bus in ("in_valid", "in_ready"):
        return f"ingress link {index}"
    if bus == "in_record":
        return f"ingress link {index // LINK_RECORD_BITS}"
    if bus in ("out_valid", "out_ready"):
        return f"egress link {index}"
    if bus == "out_ack":
        return f"egress link {index // LINK_ACK_BITS}"
    if bus.startswith("pt_"):
        return "pass-through"
    if bus.startswith("s_axi_"):
        return "AXI4-Lite"
    if bus.startswith("scan_"):
        return f"scan chain {index}" if index is not None else "scan"
    if bus in ("clk", "axi_clk"):
        return "clock"
    if bus in ("rst_n", "axi_rst_n"):
        return "reset"
    return "other"


def track_of(layer, axis, coordinate, tracks):
    """Index of the track on the layer that runs along the pin, or a dash."""
    grid = tracks.get((layer, axis))
    if grid is None:
        return "-"
    start, count, step = grid
    index, rest = divmod(coordinate - start, step)
    return str(index) if rest == 0 and 0 <= index < count else "-"


def pairs():
    yield "pt_in_valid", "pt_out_valid"
    bit = 0
    while True:
        yield f"pt_in_flit[{bit}]", f"pt_out_flit[{bit}]"
        bit += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py FINAL.def OUT.rst")
    units, die, tracks, pins = read_def(sys.argv[1])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    by_name = {pin.name: pin for pin in pins}
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        edges[edge_of(pin, die)].append(pin)

    # pass-through in and out bits, one pair per bit
    pair_count = 0
    misaligned = []
    for in_name, out_name in pairs():
        if in_name not in by_name and out_name not in by_name:
            break
        pair_count += 1
        pin_in, pin_out = by_name.get(in_name), by_name.get(out_name)
        if (pin_in is None or pin_out is None or edge_of(pin_in, die) != "west"
                or edge_of(pin_out, die) != "east" or pin_in.y != pin_out.y
                or pin_in.layer != pin_out.layer or pin_in.size != pin_out.size):
            misaligned.append((in_name, out_name))

    sizes = sorted({(pin.layer, pin.size) for pin in pins})
    lines = [
        "..",
        "   Generated by scripts/pin_order.py from the final DEF (make pin-order).",
        "   Do not edit by hand.",
        "",
        "=========",
        "Pin order",
        "=========",
        "",
        f"``ackagg`` is a flat block of {width:.3f} x {height:.3f} um with {len(pins)} signal",
        "pins. The ingress links and the pass-through input face the west neighbour,",
        "the egress links and the pass-through output face the east neighbour, and",
        "the clocks, resets, AXI4-Lite and scan pins sit on the south edge.",
        "",
        "Every offset is the centre of the pin shape in um, measured along its edge",
        "from the die's lower left corner, so west and east pins count from the south",
        "edge and south and north pins from the west edge. The track is the index on",
        "the pin layer's track grid that runs along the pin, and a dash where the pin",
        "is off that grid (the south pins stand on slots of their own).",
        "The grids are:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Layer",
        "     - Direction",
        "     - First track (um)",
        "     - Pitch (um)",
    ]
    used = set()
    for edge, entries in edges.items():
        axis = "Y" if edge in ("west", "east") else "X"
        used |= {(pin.layer, axis) for pin in entries
                 if track_of(pin.layer, axis, pin.y if axis == "Y" else pin.x, tracks) != "-"}
    for layer in sorted({pin.layer for pin in pins}):
        for axis, direction in (("Y", "east-west"), ("X", "north-south")):
            if (layer, axis) in used:
                start, _, step = tracks[(layer, axis)]
                lines += [f"   * - {layer}", f"     - {direction}",
                          f"     - {start / units:.3f}", f"     - {step / units:.3f}"]
    lines += ["", "The pin shapes are:", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Layer", "     - Width x height (um)", "     - Pins"]
    for layer, size in sizes:
        count = sum(1 for pin in pins if pin.layer == layer and pin.size == size)
        lines += [f"   * - {layer}", f"     - {size[0] / units:.3f} x {size[1] / units:.3f}",
                  f"     - {count}"]

    lines += ["", "Abutment", "========", "",
              "A neighbour that abuts the block places each of its own pins at the same",
              "offset and on the same layer as the block's pin that it meets. The",
              "pass-through leaves on the east edge exactly where it enters on the west",
              "edge, so that two blocks in a row line up bit for bit:", ""]
    if misaligned:
        lines += [f"{len(misaligned)} of {pair_count} pass-through bits do **not** line up. "
                  "These pairs differ in offset, layer or shape:", ""]
        lines += [f"- ``{a}`` and ``{b}``" for a, b in misaligned[:50]]
        if len(misaligned) > 50:
            lines.append(f"- and {len(misaligned) - 50} more")
    else:
        lines += [f"- all {pair_count} pairs (``pt_in_valid`` with ``pt_out_valid`` and each "
                  "``pt_in_flit[i]`` with ``pt_out_flit[i]``) stand at the same offset, on the "
                  "same layer, with the same shape."]
    lines.append("")

    titles = {
        "west": "West edge, facing the west neighbour",
        "east": "East edge, facing the east neighbour",
        "south": "South edge",
        "north": "North edge",
    }
    for edge in EDGES:
        entries = edges[edge]
        if not entries:
            continue
        vertical = edge in ("west", "east")
        axis = "Y" if vertical else "X"
        # west and east from north to south, south and north from west to east
        if vertical:
            entries.sort(key=lambda pin: -pin.y)
        else:
            entries.sort(key=lambda pin: pin.x)
        title = f"{titles[edge]} ({len(entries)} pins)"
        lines += [title, "=" * len(title), "",
                  f"The pins run from {'north to south' if vertical else 'west to east'}. "
                  f"Layers: {', '.join(sorted({pin.layer for pin in entries}))}.", "",
                  ".. csv-table::",
                  "   :header: Pin, Direction, Interface, Layer, Track, Offset (um)",
                  "   :widths: 30, 14, 22, 10, 10, 14", ""]
        for pin in entries:
            along = pin.y if vertical else pin.x
            track = track_of(pin.layer, axis, along, tracks)
            lines.append(f"   {pin.name}, {pin.direction.lower()}, {interface_of(pin.name)}, "
                         f"{pin.layer}, {track}, {along / units:.3f}")
        lines.append("")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    if misaligned:
        print(f"pin_order: {len(misaligned)} of {pair_count} pass-through pairs do not line up",
              file=sys.stderr)


if __name__ == "__main__":
    main()
