#!/usr/bin/env python3
"""Write the bus plan table from the routed DEF, its trace and the two timing sessions."""

import argparse
import hashlib
import os
import re
import statistics
import subprocess
import sys

KINDS = [
    ("ingress.select", "ingress, select to station"),
    ("ingress.bank", "ingress, station to bank"),
    ("return.station", "return, ack register to station"),
    ("return.east", "return, station to east buffer"),
    ("credit.station", "credits, east buffer to station"),
    ("credit.bank", "credits, station to bank"),
    ("stop.station", "stop bits, egress to station"),
    ("stop.bank", "stop bits, station to bank"),
    ("pt.in", "pass-through, west pins to A"),
    ("pt.ab", "pass-through, A to B"),
    ("pt.out", "pass-through, B to east pins"),
]
KIND_LABELS = dict(KINDS)

# Segment budgets on the frozen outline: length in um from start to end and
# the time in ps that a cycle leaves for logic and wire. The specification
# derives them in section Budgets, Pass-through and crossbar segments, and its
# table must give the same figures.
BUDGETS = {
    "pt.in": (118, 501),
    "pt.ab": (118, 821),
    "pt.out": (136, 471),
    "ingress.select": (118, 821),
    "ingress.bank": (118, 796),
    "return.station": (118, 821),
}

# rows of the segment budget table in the specification
SPEC_ROWS = {
    "pass-through, west pins to station A": "pt.in",
    "pass-through, station A to station B": "pt.ab",
    "pass-through, station B to east pins": "pt.out",
    "ingress bus, select register to station": "ingress.select",
    "ingress bus, station to macro address": "ingress.bank",
    "return bus, ack register to station": "return.station",
}
SPEC_SECTION = "Pass-through and crossbar segments"

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
RUN_GAP = 5.0
SEGMENT_NAME = re.compile(r"^([a-z]+\.[a-z]+)(?:\[(\d+)\])?$")


class PlanError(Exception):
    pass


def session_lines(path, label):
    if not os.path.isfile(path):
        raise PlanError(f"no {label} at {path}")
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise PlanError(f"{path} has no end mark, so its session did not finish")
    for number, line in enumerate(lines[:-1], 1):
        yield f"{path}:{number}", line, line.split("\t")


def read_trace(path):
    trace = {"inputs": {}, "segments": {}, "cells": {}, "nets": {}}
    for where, line, fields in session_lines(path, "trace"):
        kind = fields[0]
        try:
            if kind == "input" and len(fields) == 5:
                trace["inputs"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif kind == "design" and len(fields) == 3:
                trace["design"] = (int(fields[1]), int(fields[2]))
            elif kind == "segment" and len(fields) == 6:
                name = fields[1]
                if not SEGMENT_NAME.match(name):
                    raise ValueError(name)
                trace["segments"][name] = {"start": fields[2], "end": fields[3], "station": fields[4],
                                           "bits": int(fields[5])}
                trace["cells"][name] = []
                trace["nets"][name] = []
            elif kind == "cell" and len(fields) == 7:
                trace["cells"][fields[1]].append(
                    (fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
            elif kind == "net" and len(fields) == 5:
                trace["nets"][fields[1]].append((fields[2], fields[3], fields[4].split()))
            else:
                raise ValueError(kind)
        except (ValueError, KeyError) as error:
            raise PlanError(f"{where}: unparsed line ({error}): {line.strip()[:120]}")
    if "design" not in trace or not trace["segments"]:
        raise PlanError(f"{path} names no design or no segment")
    for name in trace["segments"]:
        roles = {cell[0] for cell in trace["cells"][name]}
        for role in ("driver", "load", "station"):
            if role not in roles:
                raise PlanError(f"{path}: segment {name} has no {role} cell")
        if not trace["nets"][name]:
            raise PlanError(f"{path}: segment {name} has no net")
    return trace


def read_timing(path):
    timing = {"inputs": {}, "segments": {}, "unannotated": set()}
    for where, line, fields in session_lines(path, "timing results"):
        kind = fields[0]
        try:
            if kind == "input" and len(fields) == 5:
                timing["inputs"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif kind == "design" and len(fields) == 3:
                timing["design"] = (int(fields[1]), int(fields[2]))
            elif kind == "corner" and len(fields) == 3:
                timing["corner"] = fields[1]
                timing["side"] = fields[2]
            elif kind == "worst" and len(fields) == 2:
                timing["worst"] = float(fields[1])
            elif kind == "segment" and len(fields) == 13:
                timing["segments"][fields[1]] = {
                    "start": fields[2],
                    "end": fields[3],
                    "station": fields[4],
                    "endpoints": int(fields[5]),
                    "startpoints": int(fields[6]),
                    "slack": float(fields[7]),
                    "slack_path": (fields[8], fields[9]),
                    "used": float(fields[10]),
                    "used_path": (fields[11], fields[12]),
                }
                if int(fields[5]) == 0:
                    raise ValueError("no timed path")
            elif kind == "unannotated" and len(fields) == 2:
                timing["unannotated"].add(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, KeyError) as error:
            raise PlanError(f"{where}: unparsed line ({error}): {line.strip()[:120]}")
    for needed in ("design", "corner", "worst"):
        if needed not in timing:
            raise PlanError(f"{path} names no {needed}")
    if not timing["segments"]:
        raise PlanError(f"{path} names no segment")
    return timing


def check_inputs(session, label, path, what):
    if label not in session["inputs"]:
        raise PlanError(f"the {what} names no {label}")
    named, size, mtime = session["inputs"][label]
    if os.path.realpath(named) != os.path.realpath(path):
        raise PlanError(f"the {what} read {named}, not {path}")
    status = os.stat(path)
    if status.st_size != size or int(status.st_mtime) != mtime:
        raise PlanError(f"{path} changed after the {what} read it")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PATCH = re.compile(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)")


def wire_lengths(text, units):
    """Length per layer of a net's routing, in microns."""
    start = text.find("+ ROUTED")
    if start < 0:
        return False, {}
    body = text[start + len("+ ROUTED"):]
    body = re.split(r"\+\s*[A-Z]|;", body)[0]
    lengths = {}
    for part in re.split(r"\bNEW\b", body):
        words = part.split()
        if not words:
            raise PlanError(f"empty route statement in: {text[:80]}")
        layer = words[0]
        x = y = None
        # patches are drawn as offsets from a point and add no wire
        for raw_x, raw_y in POINT.findall(PATCH.sub("", part)):
            new_x = x if raw_x == "*" else int(raw_x)
            new_y = y if raw_y == "*" else int(raw_y)
            if new_x is None or new_y is None:
                raise PlanError(f"route point without a start in: {part.strip()[:80]}")
            if x is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(new_x - x) + abs(new_y - y)) / units
            x, y = new_x, new_y
    return True, lengths


def read_routes(path, wanted):
    units = None
    routes = {}
    in_nets = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if name is None:
                stripped = line.lstrip()
                if not stripped.startswith("- "):
                    continue
                candidate = plain(stripped.split()[1])
                if candidate not in wanted:
                    # skip to the end of this net
                    while not line.rstrip().endswith(";"):
                        line = next(handle)
                    continue
                name = candidate
                text = []
            text.append(line)
            if line.rstrip().endswith(";"):
                routed, lengths = wire_lengths("".join(text), units)
                routes[name] = (routed, lengths)
                name = None
    if units is None or not in_nets:
        raise PlanError(f"{path} has no units or no NETS section")
    missing = sorted(set(wanted) - set(routes))
    if missing:
        raise PlanError(f"{len(missing)} segment nets are not in {path}, for example {missing[0]}")
    unrouted = sorted(net for net, (routed, _) in routes.items() if not routed)
    if unrouted:
        raise PlanError(f"{len(unrouted)} segment nets have no routing in {path}, "
                        f"for example {unrouted[0]}; the bus plan needs the routed layout")
    return routes


def read_budgets(path):
    if not os.path.isfile(path):
        raise PlanError(f"no specification at {path}")
    lines = open(path).read().splitlines()
    try:
        start = lines.index(SPEC_SECTION)
    except ValueError:
        raise PlanError(f"{path} has no section {SPEC_SECTION}")
    tables = [number for number in range(start + 2, len(lines)) if lines[number].startswith(".. list-table::")]
    headings = [number for number in range(start + 2, len(lines) - 1) if re.fullmatch(r"-{4,}", lines[number + 1])]
    if not tables or (headings and headings[0] < tables[0]):
        raise PlanError(f"{path}: section {SPEC_SECTION} has no table")
    rows = []
    for line in lines[tables[0] + 1:]:
        if re.match(r"^\S", line):
            break
        item = re.match(r"^\s*(\*)?\s+- (.*)$", line)
        if item:
            if item.group(1):
                rows.append([])
            if rows:
                rows[-1].append(item.group(2).strip())
    budgets = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise PlanError(f"{path}: segment budget row has {len(row)} cells: {row}")
        label, length, _, left = row
        if label not in SPEC_ROWS:
            raise PlanError(f"{path}: no segment kind for the budget row '{label}'")
        length_match = re.fullmatch(r"(?:up to )?(\d+)", length)
        if not length_match or not left.isdigit():
            raise PlanError(f"{path}: unparsed budget row {row}")
        budgets[SPEC_ROWS[label]] = (int(length_match.group(1)), int(left))
    if set(budgets) != set(SPEC_ROWS.values()):
        raise PlanError(f"{path}: budget rows missing for {sorted(set(SPEC_ROWS.values()) - set(budgets))}")
    for kind, figures in BUDGETS.items():
        if budgets[kind] != figures:
            raise PlanError(f"{path}, section {SPEC_SECTION}, gives {kind} {budgets[kind][0]} um and "
                            f"{budgets[kind][1]} ps, and scripts/bus_plan.py {figures[0]} um and {figures[1]} ps")
    return BUDGETS


def runs_along(positions):
    """Groups of repeaters that lie within RUN_GAP of each other."""
    groups = []
    for value in sorted(positions):
        if groups and value - groups[-1][-1] <= RUN_GAP:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def matched_names(names):
    """Register names with bank and link indices folded and bit indices as ranges."""
    groups = {}
    for name in names:
        name = re.sub(r"^(g_bank|g_link)\[\d+\]", r"\1[*]", name)
        template = re.sub(r"\[\d+\]", "[#]", name)
        indices = tuple(int(value) for value in re.findall(r"\[(\d+)\]", name))
        groups.setdefault(template, set()).add(indices)
    shown = []
    for template, indices in sorted(groups.items()):
        for position in range(template.count("[#]")):
            values = sorted({index[position] for index in indices})
            text = str(values[0]) if len(values) == 1 else f"{values[0]}:{values[-1]}"
            if len(values) not in (1, values[-1] - values[0] + 1):
                text = "some of " + text
            template = template.replace("[#]", f"[{text}]", 1)
        shown.append(template)
    return shown


def build(args):
    inputs = {"def": args.def_file, "db": args.db, "slow spef": args.slow_spef, "fast spef": args.fast_spef}
    for path in inputs.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PlanError(f"no input at {path}")
    trace = read_trace(args.trace)
    check_inputs(trace, "def", args.def_file, "trace")
    slow = read_timing(args.slow)
    fast = read_timing(args.fast)
    if (slow["corner"], slow["side"]) != ("slow", "max") or (fast["corner"], fast["side"]) != ("fast", "min"):
        raise PlanError("the timing sessions must be the slow corner for setup and the fast corner for hold")
    for session, spef in ((slow, args.slow_spef), (fast, args.fast_spef)):
        what = f"{session['corner']} timing session"
        check_inputs(session, "db", args.db, what)
        check_inputs(session, "spef", spef, what)
        if "sdc" not in session["inputs"]:
            raise PlanError(f"the {what} names no sdc")

        # The slacks come from the sign-off's database and the rest from the
        # DEF, so both must hold the same design and segments.
        if session["design"] != trace["design"]:
            raise PlanError(f"{args.def_file} has {trace['design'][0]} instances and {trace['design'][1]} nets, "
                            f"and {args.db} {session['design'][0]} and {session['design'][1]}, so the plan's "
                            f"layout is not the one that the sign-off timed")
        if set(session["segments"]) != set(trace["segments"]):
            raise PlanError(f"the {what} and the trace found different segments")
        for name, segment in trace["segments"].items():
            timed = session["segments"][name]
            if (timed["start"], timed["end"], timed["station"]) != \
                    (segment["start"], segment["end"], segment["station"]):
                raise PlanError(f"the {what} timed segment {name} between other cells than the trace")
            for _, net, drivers in trace["nets"][name]:
                bare = [plain(driver) for driver in drivers if plain(driver) in session["unannotated"]]
                if bare:
                    raise PlanError(f"{name}: net {plain(net)} has no parasitics in {spef} "
                                    f"(driver {bare[0]}), so it would be timed without its wire")
    budgets = read_budgets(args.spec)

    wanted = {plain(net) for nets in trace["nets"].values() for _, net, _ in nets}
    routes = read_routes(args.def_file, wanted)

    rows = []
    for name, traced in trace["segments"].items():
        kind, bank = SEGMENT_NAME.match(name).groups()
        if kind not in KIND_LABELS:
            raise PlanError(f"segment {name} is of no known kind")
        segment = slow["segments"][name]
        cells = trace["cells"][name]

        def where(role):
            points = [(x, y) for cell_role, _, _, x, y in cells if cell_role == role]
            return (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points)) \
                if points else None

        start, end, station = where("driver"), where("load"), where("station")
        span = abs(end[0] - start[0]) + abs(end[1] - start[1])

        layers = {}
        per_bit = {}
        for bit, net, _ in trace["nets"][name]:
            _, lengths = routes[plain(net)]
            for layer, length in lengths.items():
                layers[layer] = layers.get(layer, 0.0) + length
                per_bit[bit] = per_bit.get(bit, 0.0) + length
        unknown = set(layers) - set(LAYERS)
        if unknown:
            raise PlanError(f"segment {name} routes on {sorted(unknown)}, outside M1 to M7")

        repeaters = [cell for cell in cells if cell[0] in ("repeater", "hold")]
        groups = runs_along([cell[3] for cell in repeaters])
        runs = ", ".join(f"{len(group)} at {group[0]:.0f}" if round(group[0]) == round(group[-1]) else
                         f"{len(group)} at {group[0]:.0f}-{group[-1]:.0f}" for group in groups)

        length_budget, left = budgets.get(kind, (None, None))
        used = segment["used"]
        rows.append({
            "name": name,
            "kind": kind,
            "bank": bank,
            "start": start,
            "end": end,
            "station": station,
            "station_name": segment["station"],
            "span": span,
            "bits": traced["bits"],
            "routed_mean": statistics.fmean(per_bit.values()),
            "routed_max": max(per_bit.values()),
            "layers": layers,
            "repeaters": len(repeaters),
            "repeater_names": {cell[1]: cell[0] for cell in repeaters},
            "nets": {plain(net) for _, net, _ in trace["nets"][name]},
            "hold": sum(1 for cell in repeaters if cell[0] == "hold"),
            "local": sum(1 for cell in cells if cell[0] == "local"),
            "runs": runs or "none",
            "setup": segment["slack"],
            "setup_path": segment["slack_path"],
            "hold_slack": fast["segments"][name]["slack"],
            "hold_path": fast["segments"][name]["slack_path"],
            "used": segment["used"],
            "length_budget": length_budget,
            "left": left,
            "length_margin": length_budget - round(span) if length_budget else None,
            "time_margin": left - used if left else None,
            "drivers": [cell[1] for cell in cells if cell[0] == "driver"],
            "start_pattern": traced["start"],
        })
    order = {kind: index for index, (kind, _) in enumerate(KINDS)}
    rows.sort(key=lambda row: (order[row["kind"]], int(row["bank"] or 0)))
    return slow, rows, routes


def table(header, body):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def shown(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def write(args, slow, rows, routes):
    root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    def_sum = file_digest(args.def_file)
    def_name = shown(args.def_file, root)
    db_name = shown(args.db, root)
    slow_spef_name = shown(args.slow_spef, root)
    fast_spef_name = shown(args.fast_spef, root)
    sdc_name = shown(slow["inputs"]["sdc"][0], root)
    run = f"run {args.run}" if args.run else "a run without a name"

    def bank(row):
        return row["bank"] if row["bank"] is not None else "-"

    def named(row):
        return label(row) + (f", bank {row['bank']}" if row["bank"] is not None else "")

    def label(row):
        return KIND_LABELS[row["kind"]]

    def point(value):
        return f"{value[0]:.1f}, {value[1]:.1f}"

    out = [
        ".. Generated by scripts/bus_plan.py (make bus-plan); do not edit by hand.",
        f".. Commit {args.commit}, {run}.",
        f".. Layout {def_name}, sha256 {def_sum}.",
        f".. Timed on {db_name} with {slow_spef_name} and {fast_spef_name}.",
        "",
        "========",
        "Bus plan",
        "========",
        "",
        "This page is generated by ``scripts/bus_plan.py`` from the routed layout",
        f"of {run} at commit ``{args.commit}``, ``{def_name}`` (sha256 ``{def_sum[:16]}``),",
        "and from the sign-off's timing of the same layout. Edits by hand are lost",
        "at the next ``make bus-plan``.",
        "",
        "It lists every segment of the ingress crossbar, the return crossbar, the",
        "credit and stop-bit returns and the pass-through, each from its start",
        "registers to the unit that receives it. Positions and wire come from the",
        "DEF. Setup slack is timed at the slow corner and hold slack at the fast",
        "corner, each in a session of its own on the sign-off's database",
        f"``{db_name}`` with that corner's parasitics (``{slow_spef_name}`` and",
        f"``{fast_spef_name}``), the functional constraints (``{sdc_name}``,",
        "``scan_en`` held low), propagated clocks and the settings of the",
        "sign-off's timing, so the slacks are those of the sign-off.",
        "``make bus-plan-check`` compares the lengths and positions with the routed",
        "database and the slacks with the sign-off's timing of the same paths.",
        "",
    ]

    worst_setup = min(rows, key=lambda row: row["setup"])
    worst_hold = min(rows, key=lambda row: row["hold_slack"])
    longest = max(rows, key=lambda row: row["span"])
    longest_bit = max(rows, key=lambda row: row["routed_max"])
    # Nets and repeaters that several segments share, such as the stop-bit
    # trees, count once here.
    total = dict.fromkeys(LAYERS, 0.0)
    for net in set().union(*(row["nets"] for row in rows)):
        for layer, length in routes[net][1].items():
            total[layer] += length
    wire = sum(total.values())
    used_layers = [layer for layer in LAYERS if any(row["layers"].get(layer, 0.0) >= 0.5 for row in rows)]
    shares = ", ".join(f"{layer} {100 * total[layer] / wire:.0f}%" for layer in
                       sorted(LAYERS, key=lambda layer: -total[layer]) if total[layer] / wire >= 0.005)
    repeaters = {}
    for row in rows:
        repeaters.update(row["repeater_names"])
    out += [
        "Summary",
        "=======",
        "",
    ]
    budgeted = [row for row in rows if row["left"]]
    tightest_time = min(budgeted, key=lambda row: row["time_margin"])
    tightest_length = min(budgeted, key=lambda row: row["length_margin"])
    too_long = [row for row in budgeted if row["length_margin"] < 0]
    summary = [
        ("Worst setup slack", f"{worst_setup['setup']:.1f} ps, {named(worst_setup)}"),
        ("Worst hold slack", f"{worst_hold['hold_slack']:.1f} ps, {named(worst_hold)}"),
        ("Least time margin", f"{tightest_time['time_margin']:.0f} ps, {named(tightest_time)}"),
        ("Least length margin", f"{tightest_length['length_margin']:.0f} um, {named(tightest_length)}"),
        ("Over the length budget", f"{len(too_long)} of {len(budgeted)} segments with a budget"),
        ("Longest segment", f"{longest['span']:.0f} um from start to end, {named(longest)}"),
        ("Longest routed bit", f"{longest_bit['routed_max']:.0f} um, {named(longest_bit)}"),
        ("Wire by layer", f"{wire / 1000:.1f} mm: {shares}"),
        ("Repeaters", f"{len(repeaters)}, of which "
                      f"{sum(1 for role in repeaters.values() if role == 'hold')} hold buffers"),
    ]
    out += table(["Figure", "Value"], summary)
    out += [
        "",
        f"The worst setup path runs from ``{worst_setup['setup_path'][0]}`` to",
        f"``{worst_setup['setup_path'][1]}``, and the worst hold path from",
        f"``{worst_hold['hold_path'][0]}`` to ``{worst_hold['hold_path'][1]}``.",
        "",
    ]

    out += [
        "Budgets",
        "=======",
        "",
        "The specification gives each segment of the pass-through, the ingress",
        "buses and the first half of the return buses a length and the time that a",
        "cycle leaves for its logic and wire (section Budgets, Pass-through and",
        "crossbar segments, derived for the frozen outline). The span is the",
        "distance in um from start to end along x plus y, as in the Placement",
        "table, and it is compared with the length in whole um. Logic and wire is",
        "the longest time in ps on the segment's paths at the slow corner, as in",
        "the Timing table. Each margin is the budget less the figure, so a",
        "negative margin is over the budget. The setup slack is the one that must",
        "hold, and the length budget only flags a segment that strays from the",
        "floorplan.",
        "",
    ]
    body = []
    for row in budgeted:
        body.append([label(row), bank(row), f"{row['span']:.0f}", f"{row['length_budget']:.0f}",
                     f"{row['length_margin']:.0f}", f"{row['used']:.0f}", f"{row['left']:.0f}",
                     f"{row['time_margin']:.0f}", f"{row['setup']:.1f}"])
    out += table(["Segment", "Bank", "Span", "Length budget", "Length margin", "Logic and wire",
                  "Time budget", "Time margin", "Setup slack"], body)

    out += [
        "",
        "Placement",
        "=========",
        "",
        "Start is the mean position of the start registers (or pins) and end that",
        "of the first cells of the receiving unit. Station is the mean position of",
        "the station's registers. The span is the distance from start to end along",
        "x plus y. Positions are in um.",
        "",
    ]
    body = []
    for row in rows:
        body.append([label(row), bank(row), point(row["start"]), point(row["end"]), point(row["station"]),
                     f"{row['span']:.0f}"])
    out += table(["Segment", "Bank", "Start", "End", "Station", "Span"], body)

    out += [
        "",
        "Wiring",
        "======",
        "",
        "Wire is the routed length in um of the segment's nets by layer, from the",
        "start pin to the first cell of the receiving unit, and per bit the mean and",
        "the longest. Repeaters are the buffers and inverters that place and route",
        "added on the way, port buffers and hold buffers included. Runs group the",
        f"repeaters that lie within {RUN_GAP:.0f} um of each other along x, as count and",
        "x position in um. The stop bits of one link reach all eight stations",
        "through one tree, so the stations share most of its nets and repeaters.",
        "",
    ]
    body = []
    for row in rows:
        body.append([label(row), bank(row), row["bits"], f"{row['routed_mean']:.0f}", f"{row['routed_max']:.0f}"]
                    + [f"{row['layers'].get(layer, 0.0):.0f}" for layer in used_layers]
                    + [row["repeaters"], row["hold"], row["runs"]])
    out += table(["Segment", "Bank", "Bits", "Mean", "Longest"] + used_layers
                 + ["Repeaters", "Hold buffers", "Runs"], body)

    out += [
        "",
        "Timing",
        "======",
        "",
        "Setup and hold are the worst slacks in ps of the paths from the start",
        "registers to any endpoint of the receiving unit. Logic and wire is the",
        "longest time on those paths from the start pin to the endpoint at the slow",
        "corner. The specification gives no budget for the second half of the",
        "return bus, the credits and the stop bits.",
        "",
    ]
    body = []
    for row in rows:
        body.append([label(row), bank(row), f"{row['setup']:.1f}", f"{row['hold_slack']:.1f}",
                     f"{row['used']:.0f}"])
    out += table(["Segment", "Bank", "Setup", "Hold", "Logic and wire"], body)

    out += [
        "",
        "Matched registers",
        "=================",
        "",
        "The segments are found by instance name. The table shows what each start",
        "pattern matched among the registers (or pins) that reach the receiving",
        "unit, with bank and link indices folded to ``[*]`` and bit indices as",
        "ranges. Count is the number of start registers in each segment.",
        "",
    ]
    matched = {}
    for row in rows:
        key = (label(row), re.sub(r"^(g_bank|g_link)\[\d+\]", r"\1[*]", row["start_pattern"]))
        entry = matched.setdefault(key, [set(), set()])
        entry[0].update(row["drivers"])
        entry[1].add(len(row["drivers"]))
    body = [[kind, f"``{pattern}``", ", ".join(f"``{name}``" for name in matched_names(names)),
             "/".join(str(count) for count in sorted(counts))]
            for (kind, pattern), (names, counts) in matched.items()]
    out += table(["Segment", "Pattern", "Registers", "Count"], body)
    out.append("")

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(out))
    os.replace(args.out + ".new", args.out)

    # The same figures unrounded, for the agreement check
    if args.figures:
        lines = [f"input\tdef\t{os.path.abspath(args.def_file)}\t{def_sum}",
                 f"input\tdb\t{os.path.abspath(args.db)}",
                 f"input\tspef\t{os.path.abspath(args.slow_spef)}\t{os.path.abspath(args.fast_spef)}",
                 f"commit\t{args.commit}\t{args.run}"]
        for row in rows:
            lines.append("\t".join(["segment", row["name"]]
                                   + [f"{value:.3f}" for value in row["start"] + row["end"] + row["station"]]
                                   + [f"{row['span']:.3f}", f"{row['routed_mean']:.3f}", f"{row['routed_max']:.3f}",
                                      f"{row['setup']:.4f}", *row["setup_path"],
                                      f"{row['hold_slack']:.4f}", *row["hold_path"]]))
            lines.append("\t".join(["layers", row["name"]]
                                   + [f"{layer}={row['layers'][layer]:.3f}" for layer in sorted(row["layers"])]))
        for net in sorted(set().union(*(row["nets"] for row in rows))):
            lengths = routes[net][1]
            lines.append("\t".join(["net", net] + [f"{layer}={lengths[layer]:.3f}" for layer in sorted(lengths)]))
        lines.append("end")
        with open(args.figures + ".new", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(args.figures + ".new", args.figures)


def commit_of(root):
    try:
        return subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise PlanError(f"no commit given and none found in {root} ({error})")


def check_commit(root, commit):
    found = subprocess.run(["git", "-C", root, "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        raise PlanError(f"commit {commit} is not in the repository at {root}")


def main():
    root = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build_dir = os.environ.get("BUILD_DIR", os.path.join(root, "build", "ackagg"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(build_dir, "final", "ackagg.def"))
    signoff_dir = os.path.join(os.path.dirname(build_dir), "signoff", "ackagg")
    parser.add_argument("--db", default=os.path.join(signoff_dir, "layout", "final.odb"))
    parser.add_argument("--slow-spef", default=os.path.join(signoff_dir, "parasitics", "SS.spef"))
    parser.add_argument("--fast-spef", default=os.path.join(signoff_dir, "parasitics", "FF.spef"))
    parser.add_argument("--trace", default=os.path.join(build_dir, "bus_plan", "trace.tsv"))
    parser.add_argument("--slow", default=os.path.join(build_dir, "bus_plan", "slow.tsv"))
    parser.add_argument("--fast", default=os.path.join(build_dir, "bus_plan", "fast.tsv"))
    parser.add_argument("--spec", default=os.path.join(root, "doc", "spec.rst"))
    parser.add_argument("--out", default=os.path.join(root, "doc", "bus_plan.rst"))
    parser.add_argument("--figures", help="also write the unrounded figures here, for the agreement check")
    parser.add_argument("--commit", help="commit of the layout (default: the repository's HEAD)")
    parser.add_argument("--run", default=os.environ.get("RUN", ""), help="run name (default: $RUN)")
    args = parser.parse_args()
    try:
        if not args.commit:
            args.commit = commit_of(root)
        check_commit(root, args.commit)
        if not re.fullmatch(r"[\w.+-]*", args.run):
            raise PlanError(f"run name '{args.run}' is not one word")
        slow, rows, routes = build(args)
        write(args, slow, rows, routes)
    except PlanError as error:
        print(f"FAIL bus plan: {error}")
        return 1
    print(f"bus plan: {len(rows)} segments written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
