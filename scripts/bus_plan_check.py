#!/usr/bin/env python3
"""Compare the bus plan with the routed database and the sign-off's timing."""

import argparse
import collections
import re
import sys

# Both readings take the same route from the same layout, so a length must
# agree to the database unit, 1 nm, with a second one for rounding. A
# position is a mean of cell centres printed to 1 nm on both sides.
LENGTH_TOLERANCE = 0.002
POSITION_TOLERANCE = 0.002

# The plan and the check both time the segments in OpenROAD on the
# sign-off's database, parasitics and constraints, and both write slacks to
# 0.1 fs, so they must agree as closely as the check agrees with the sign-off.
# Another extraction, a missing derate or a misread port delay moves a
# segment's slack by several ps.
SLACK_TOLERANCE = 0.01

# The check's own sessions must reproduce the sign-off's slacks, which the
# sign-off writes to 1 fs.
SIGNOFF_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def lines_of(path, label):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the {label} at {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"the {label} at {path} has no end mark, so its writer did not finish")
    return [line.split("\t") for line in lines[:-1]]


def unparsed(path, number, fields):
    return CheckError(f"{path}:{number}: unparsed line: {chr(9).join(fields)[:120]}")


def layer_lengths(words):
    lengths = {}
    for word in words:
        layer, _, value = word.partition("=")
        lengths[layer] = float(value)
    return lengths


def read_figures(path):
    figures = {"segments": {}, "layers": {}, "nets": {}}
    for number, fields in enumerate(lines_of(path, "bus plan figures"), 1):
        try:
            kind = fields[0]
            if kind == "input":
                figures[fields[1]] = fields[2]
            elif kind == "commit":
                figures["commit"], figures["run"] = fields[1], fields[2]
            elif kind == "segment" and len(fields) == 17:
                values = [float(value) for value in fields[2:11]]
                figures["segments"][fields[1]] = {
                    "start": tuple(values[0:2]), "end": tuple(values[2:4]), "station": tuple(values[4:6]),
                    "span": values[6], "mean": values[7], "longest": values[8],
                    "setup": float(fields[11]), "setup_path": (fields[12], fields[13]),
                    "hold": float(fields[14]), "hold_path": (fields[15], fields[16]),
                }
            elif kind == "layers":
                figures["layers"][fields[1]] = layer_lengths(fields[2:])
            elif kind == "net":
                figures["nets"][fields[1]] = layer_lengths(fields[2:])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise unparsed(path, number, fields)
    if not figures["segments"]:
        raise CheckError(f"{path} names no segment")
    return figures


def read_trace(path):
    session = {"segments": {}, "cells": collections.defaultdict(list), "nets": collections.defaultdict(list)}
    for number, fields in enumerate(lines_of(path, "plan's trace"), 1):
        try:
            kind = fields[0]
            if kind == "segment":
                session["segments"][fields[1]] = (fields[2], fields[3], fields[4])
            elif kind == "cell":
                session["cells"][fields[1]].append((fields[2], fields[3]))
            elif kind == "net":
                session["nets"][fields[1]].append((fields[2], fields[3].replace("\\", "")))
            elif kind not in ("input", "design"):
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise unparsed(path, number, fields)
    return session


def read_layout(path):
    layout = {"nets": {}, "cells": {}}
    for number, fields in enumerate(lines_of(path, "routed database figures"), 1):
        try:
            if fields[0] == "net" and fields[2] == "unrouted":
                layout["nets"][fields[1]] = None
            elif fields[0] == "net":
                words = fields[5:]
                layout["nets"][fields[1]] = {words[at]: float(words[at + 1]) for at in range(0, len(words), 2)}
            elif fields[0] == "cell":
                layout["cells"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "input":
                layout["db"] = fields[2]
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise unparsed(path, number, fields)
    return layout


def read_timing(path):
    timing = {"segments": {}, "paths": collections.defaultdict(list)}
    for number, fields in enumerate(lines_of(path, "check timing session"), 1):
        try:
            kind = fields[0]
            if kind == "path":
                timing["paths"][fields[1]].append((fields[2], fields[3], float(fields[4])))
            elif kind == "segment":
                timing["segments"][fields[1]] = (fields[2], fields[3], int(fields[4]), int(fields[5]))
            elif kind == "corner":
                timing["corner"], timing["side"] = fields[1], fields[2]
            elif kind == "worst":
                timing["worst"] = float(fields[1])
            elif kind == "input":
                timing[fields[1]] = fields[2]
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise unparsed(path, number, fields)
    if "worst" not in timing or "corner" not in timing:
        raise CheckError(f"{path} names no corner or no worst slack")
    return timing


def read_signoff(path, side):
    """Worst slack per endpoint in ps, with its startpoint, from the sign-off's timing facts."""
    ends = {}
    worst = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the sign-off's timing at {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("slack\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise unparsed(path, number, fields)
                if fields[1] != side:
                    continue
                slack = float(fields[4]) * 1000
                if fields[5] not in ends or slack < ends[fields[5]][0]:
                    ends[fields[5]] = (slack, fields[6])
            elif line.startswith("worst\t"):
                fields = line.split()
                if fields[1] == side:
                    worst = float(fields[2]) * 1000
    if worst is None or not ends:
        raise CheckError(f"{path} gives no {side} slacks")
    return worst, ends


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, passed, check, group, text, failures=()):
        print(f"{'PASS' if passed else 'FAIL'} {check:<9} {group}: {text}")
        for failure in list(failures)[:5]:
            print(f"     {failure}")
        if len(failures) > 5:
            print(f"     and {len(failures) - 5} more")
        if not passed:
            self.failed += 1


def kind_of(name):
    return name.split("[")[0]


def check_lengths(report, figures, session, layout):
    by_kind = collections.defaultdict(list)
    for name in figures["segments"]:
        by_kind[kind_of(name)].append(name)
    worst_overall = (0.0, "")
    for kind, names in by_kind.items():
        failures = []
        worst = (0.0, "")
        count = 0
        for name in names:
            per_layer = collections.Counter()
            per_bit = collections.Counter()
            for bit, net in session["nets"][name]:
                count += 1
                if net not in layout["nets"]:
                    failures.append(f"{name}: net {net} is not in the routed database figures")
                    continue
                routed = layout["nets"][net]
                if routed is None:
                    failures.append(f"{name}: net {net} has no wire in the routed database")
                    continue
                if net not in figures["nets"]:
                    failures.append(f"{name}: the plan gives no length for net {net}")
                    continue
                planned = figures["nets"][net]
                for layer in set(routed) | set(planned):
                    difference = planned.get(layer, 0.0) - routed.get(layer, 0.0)
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f"{net} on {layer}")
                    if abs(difference) > LENGTH_TOLERANCE:
                        failures.append(f"{name}: net {net} on {layer} is {planned.get(layer, 0.0):.3f} um in the "
                                        f"plan and {routed.get(layer, 0.0):.3f} um in the database")
                    per_layer[layer] += routed.get(layer, 0.0)
                    per_bit[bit] += routed.get(layer, 0.0)
            # the segment's totals as the plan states them
            tolerance = LENGTH_TOLERANCE * max(1, len(session["nets"][name]))
            for layer in set(per_layer) | set(figures["layers"].get(name, {})):
                difference = figures["layers"].get(name, {}).get(layer, 0.0) - per_layer[layer]
                if abs(difference) > tolerance:
                    failures.append(f"{name}: {layer} totals {per_layer[layer]:.3f} um in the database and "
                                    f"{figures['layers'].get(name, {}).get(layer, 0.0):.3f} um in the plan")
            if per_bit:
                segment = figures["segments"][name]
                mean = sum(per_bit.values()) / len(per_bit)
                longest = max(per_bit.values())
                for label, planned, routed in (("mean", segment["mean"], mean), ("longest", segment["longest"], longest)):
                    if abs(planned - routed) > tolerance:
                        failures.append(f"{name}: the {label} bit is {planned:.3f} um in the plan "
                                        f"and {routed:.3f} um in the database")
        report.line(not failures, "length", kind,
                    f"{count} nets in {len(names)} segments, worst difference {worst[0]:+.3f} um"
                    + (f" ({worst[1]})" if worst[1] else "") + f", tolerance {LENGTH_TOLERANCE} um per net and layer",
                    failures)
        if abs(worst[0]) >= abs(worst_overall[0]):
            worst_overall = worst
    return worst_overall


def mean_position(cells, layout, role):
    points = [layout["cells"][cell] for cell_role, cell in cells if cell_role == role]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def check_positions(report, figures, session, layout):
    by_kind = collections.defaultdict(list)
    for name in figures["segments"]:
        by_kind[kind_of(name)].append(name)
    for kind, names in by_kind.items():
        failures = []
        worst = (0.0, "")
        for name in names:
            cells = session["cells"][name]
            missing = sorted({cell for _, cell in cells if cell not in layout["cells"]})
            if missing:
                failures.append(f"{name}: {len(missing)} cells are not in the database figures, "
                                f"for example {missing[0]}")
                continue
            segment = figures["segments"][name]
            routed = {"start": mean_position(cells, layout, "driver"), "end": mean_position(cells, layout, "load"),
                      "station": mean_position(cells, layout, "station")}
            for role, point in routed.items():
                for axis, planned, actual in zip("xy", segment[role], point):
                    difference = planned - actual
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f"{name} {role} {axis}")
                    if abs(difference) > POSITION_TOLERANCE:
                        failures.append(f"{name}: the {role} lies at {axis} = {planned:.3f} um in the plan and "
                                        f"{actual:.3f} um in the database")
            span = abs(routed["end"][0] - routed["start"][0]) + abs(routed["end"][1] - routed["start"][1])
            if abs(span - segment["span"]) > 2 * POSITION_TOLERANCE:
                failures.append(f"{name}: the span is {segment['span']:.3f} um in the plan and {span:.3f} um "
                                f"from the database")
        report.line(not failures, "position", kind,
                    f"start, end and station of {len(names)} segments, worst difference {worst[0]:+.3f} um"
                    + (f" ({worst[1]})" if worst[1] else "") + f", tolerance {POSITION_TOLERANCE} um", failures)


def check_timing(report, figures, session, timing, signoff, label):
    worst_signoff, ends = signoff
    side = timing["side"]
    key = "setup" if side == "max" else "hold"

    # the check's session against the sign-off's own slacks
    failures = []
    same = later = 0
    largest = 0.0
    if abs(timing["worst"] - worst_signoff) > SIGNOFF_TOLERANCE:
        failures.append(f"the session's worst {side} slack is {timing['worst']:.4f} ps and the sign-off's "
                        f"{worst_signoff:.4f} ps")
    for name, paths in timing["paths"].items():
        for end, start, slack in paths:
            if end not in ends:
                failures.append(f"{name}: the sign-off lists no {side} slack at {end}")
                continue
            listed, listed_start = ends[end]
            if listed_start == start:
                same += 1
                largest = max(largest, abs(listed - slack))
                if abs(listed - slack) > SIGNOFF_TOLERANCE:
                    failures.append(f"{name}: {start} to {end} is {slack:.4f} ps in the session and "
                                    f"{listed:.4f} ps at sign-off")
            else:
                later += 1
                if listed > slack + SIGNOFF_TOLERANCE:
                    failures.append(f"{name}: the sign-off's worst at {end} is {listed:.4f} ps from {listed_start}, "
                                    f"above the session's {slack:.4f} ps from {start}")
    report.line(not failures, "signoff", label,
                f"worst {side} slack {timing['worst']:.2f} ps against {worst_signoff:.2f} ps; {same} segment "
                f"endpoints with the same start differ by at most {largest:.3f} ps, and at {later} more the "
                f"sign-off's worst path comes from another start; tolerance {SIGNOFF_TOLERANCE} ps", failures)

    # the plan's worst slack against the same paths timed as at sign-off
    by_kind = collections.defaultdict(list)
    for name in figures["segments"]:
        by_kind[kind_of(name)].append(name)
    largest = (0.0, "")
    for kind, names in by_kind.items():
        failures = []
        worst = (0.0, "")
        listed = 0
        for name in names:
            if name not in timing["segments"]:
                failures.append(f"{name}: not timed by the check's session")
                continue
            if timing["segments"][name][:2] != session["segments"][name][:2]:
                failures.append(f"{name}: the check's session timed {timing['segments'][name][:2]}, the plan "
                                f"{session['segments'][name][:2]}")
                continue
            paths = timing["paths"][name]
            if not paths:
                failures.append(f"{name}: the check's session found no path")
                continue
            signoff_slack, end, start = min((slack, end, start) for end, start, slack in paths)
            planned = figures["segments"][name][key]
            planned_path = figures["segments"][name][key + "_path"]
            if ends.get(planned_path[1], (None, None))[1] == planned_path[0]:
                listed += 1
            difference = planned - signoff_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, name)
            if abs(difference) > SLACK_TOLERANCE:
                same_path = "the same path" if (start, end) == planned_path else f"from {start} to {end}"
                failures.append(f"{name}: {key} slack {planned:.4f} ps in the plan and {signoff_slack:.4f} ps "
                                f"timed as at sign-off, {same_path}")
        report.line(not failures, key, kind,
                    f"worst slack of {len(names)} segments, worst difference {worst[0]:+.4f} ps"
                    + (f" ({worst[1]})" if worst[1] else "")
                    + f"; the sign-off's report lists {listed} of the plan's worst paths; tolerance {SLACK_TOLERANCE} ps",
                    failures)
        if abs(worst[0]) >= abs(largest[0]):
            largest = worst
    return largest


def damage(source, target, lengthen, move):
    """A copy of a DEF with one net's first straight wire made longer, or some cells moved east."""
    units = None
    section = None
    net = None
    lengthened = moved = 0
    wire = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \w+ \( (-?\d+) (-?\d+) \) \( )(-?\d+|\*) (-?\d+|\*)( \).*)$")
    placed = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and move and move[0] and ((found := placed.match(line))):
                if found.group(2).replace("\\", "").startswith(move[0]):
                    line = f"{found.group(1)}{int(found.group(3)) + round(move[1] * units)}{found.group(4)}\n"
                    moved += 1
            elif section == "NETS" and lengthen and not lengthened:
                if line.lstrip().startswith("- "):
                    net = line.split()[1].replace("\\", "")
                elif net == lengthen[0] and (found := wire.match(line)):
                    x, y, new_x, new_y = found.group(2, 3, 4, 5)
                    step = round(lengthen[1] * units)
                    if new_x != "*" and new_y == "*":
                        new_x = str(int(new_x) + (step if int(new_x) >= int(x) else -step))
                    elif new_y != "*" and new_x == "*":
                        new_y = str(int(new_y) + (step if int(new_y) >= int(y) else -step))
                    else:
                        new_x = None
                    if new_x is not None:
                        line = f"{found.group(1)}{new_x} {new_y}{found.group(6)}\n"
                        lengthened = 1
            writer.write(line)
    if lengthen and not lengthened:
        raise CheckError(f"no straight wire of net {lengthen[0]} in {source}")
    if move and not moved:
        raise CheckError(f"no placed cell starts with {move[0]} in {source}")
    if lengthen:
        print(f"bus plan check: net {lengthen[0]} made {lengthen[1]:g} um longer in {target}")
    if move:
        print(f"bus plan check: {moved} cells of {move[0]} moved {move[1]:g} um east in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures")
    parser.add_argument("--trace")
    parser.add_argument("--layout")
    parser.add_argument("--timing-slow")
    parser.add_argument("--timing-fast")
    parser.add_argument("--signoff-slow")
    parser.add_argument("--signoff-fast")
    parser.add_argument("--damage", nargs=2, metavar=("DEF", "COPY"), help="write a damaged copy of a DEF and stop")
    parser.add_argument("--lengthen", nargs=2, metavar=("NET", "UM"))
    parser.add_argument("--move", nargs=2, metavar=("PREFIX", "UM"))
    args = parser.parse_args()
    try:
        if args.damage:
            damage(*args.damage, args.lengthen and (args.lengthen[0], float(args.lengthen[1])),
                   args.move and (args.move[0], float(args.move[1])))
            return 0
        missing = [option for option in ("figures", "trace", "layout", "timing_slow", "timing_fast",
                                         "signoff_slow", "signoff_fast") if not getattr(args, option)]
        if missing:
            raise CheckError(f"no --{missing[0].replace('_', '-')} given")
        figures = read_figures(args.figures)
        trace = read_trace(args.trace)
        layout = read_layout(args.layout)
        timing = {"slow": read_timing(args.timing_slow), "fast": read_timing(args.timing_fast)}
        signoff = {"slow": read_signoff(args.signoff_slow, "max"), "fast": read_signoff(args.signoff_fast, "min")}
        if set(figures["segments"]) != set(trace["segments"]):
            raise CheckError("the plan's figures and its trace name different segments")
        for corner, side in (("slow", "max"), ("fast", "min")):
            if (timing[corner]["corner"], timing[corner]["side"]) != (corner, side):
                raise CheckError(f"the {corner} timing session timed {timing[corner]['corner']}")
    except CheckError as error:
        print(f"FAIL inputs    {error}")
        return 1

    print(f"bus plan check: {len(figures['segments'])} segments of the plan of commit {figures.get('commit')}, "
          f"run {figures.get('run') or 'unnamed'}, layout {figures.get('def')}")
    report = Report()
    length = check_lengths(report, figures, trace, layout)
    check_positions(report, figures, trace, layout)
    setup = check_timing(report, figures, trace, timing["slow"], signoff["slow"], "slow")
    hold = check_timing(report, figures, trace, timing["fast"], signoff["fast"], "fast")
    print(f"bus plan check: largest differences {length[0]:+.3f} um ({length[1]}), setup {setup[0]:+.4f} ps "
          f"({setup[1]}), hold {hold[0]:+.4f} ps ({hold[1]})")
    if report.failed:
        print(f"FAIL bus plan check: {report.failed} checks disagree")
        return 1
    print("PASS bus plan check: the plan agrees with the routed database and the sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
