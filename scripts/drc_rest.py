#!/usr/bin/env python3
"""The flow's DRC deck on the windows that no sign-off drc run judged.

usage: drc_rest.py LAYOUT.gds WINDOWS.tsv OUT_DIR [--parallel N] [--control C:R,...] RUN_DIR...

WINDOWS.tsv is the table of drc_windows.py: its last line lists the windows
that none of its runs judged, as column:row on the die's grid of windows of
at most 10 um. Each RUN_DIR is the --out folder of one sign-off drc run; the
rules of the markers in its violations.txt are those that the sign-off's
check counted as broken by stock blocks and did not judge (every run that
this script reads must have passed, with no other marker).

For each listed window, the GDS is clipped to the window grown by 1 um on
every side (KLayout's clip, flattened, the nets' names taken off the shapes;
31 um on the layers of the deck's latch-up rule, whose reach is 30 um, and
3 um on M8, V8 and M9), and the flow's KLayout deck
(platforms/asap7/drc/asap7.lydrc under $FLOW_HOME) runs on the clip, in a
process of its own. A marker counts when its box touches the window; those
in the margin alone come from the clip's cut edges and are left out. The
table OUT_DIR/rest.tsv gives, for each window, its markers by rule. A
window's deck run is kept for the next call while its clip and the deck keep
their content (their hashes in window_C_R.lyrdb.key).

Control windows (--control) are windows that the runs did judge. The deck
runs on them the same way, and their markers, rule by rule, must equal the
markers of the runs' violations.txt that touch the window: that shows that
the clip and the counting here find what the sign-off's check found there.

This is a stand-in for the sign-off's check on those windows, not the check
itself: it does not reproduce the check's clipping or its list of stock
rules, only the rules that the given runs met. The script exits 1 when a
window holds a marker in a rule that the runs did not meet, when a deck run
fails or writes no report, when a line of the table cannot be read, when a
control window's markers differ from the runs', or when no window is listed.
"""

import concurrent.futures
import hashlib
import math
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

MARGIN_UM = 1.0
# The deck's latch-up rule (ACTIVE.LUP.1) looks for a tap within 30 um of each
# device, on the well, gate, active and select layers: those are clipped wider.
WELL_LAYERS = {(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)}
WELL_MARGIN_UM = 31.0
# M8 and M9 have spacing rules up to 1 um whose class follows edge lengths up
# to 1.8 um: a 1 um clip shortens an edge near the window into a class of its
# own (four false M8.S.7 markers in a control window). They are clipped at 3 um.
TOP_LAYERS = {(80, 0), (85, 0), (90, 0)}
TOP_MARGIN_UM = 3.0
WINDOW_UM = 10.0


def parse_args(argv):
    parallel, control, rest = 2, [], []
    index = 0
    while index < len(argv):
        if argv[index] == "--parallel":
            parallel = int(argv[index + 1])
            index += 2
            continue
        if argv[index] == "--control":
            control = [window_of(item, "--control") for item in argv[index + 1].replace(",", " ").split()]
            index += 2
            continue
        rest.append(argv[index])
        index += 1
    if len(rest) < 4:
        raise SystemExit(__doc__)
    # the deck finds a relative report path from the clip's folder
    return rest[0], rest[1], pathlib.Path(rest[2]).resolve(), parallel, control, rest[3:]


def window_of(item, where):
    found = re.fullmatch(r"(\d+):(\d+)", item)
    if not found:
        raise SystemExit(f"FAIL {where}: cannot read window {item!r}")
    return int(found.group(1)), int(found.group(2))


def unjudged(table):
    lines = pathlib.Path(table).read_text().splitlines()
    last = [line for line in lines if line.startswith("# not judged by any run:")]
    if len(last) != 1:
        raise SystemExit(f"FAIL {table}: no line of windows not judged")
    listed = last[0].split(":", 1)[1].split()
    if listed == ["none"]:
        return []
    return [window_of(item, table) for item in listed]


def judged_windows(table):
    """Window -> the runs (folder names) that judged it, from the table."""
    judged = {}
    for line in pathlib.Path(table).read_text().splitlines():
        if line.startswith("#") or line.startswith("run\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"FAIL {table}: cannot read {line[:60]!r}")
        for item in fields[6].split():
            judged.setdefault(window_of(item, table), []).append(fields[0])
    return judged


def stock_rules(runs):
    rules, markers, problems = set(), {}, []
    for run in map(pathlib.Path, runs):
        path = run / "drc" / "violations.txt"
        if not path.is_file():
            problems.append(f"{run}: no drc/violations.txt")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 5:
                problems.append(f"{path}:{number}: cannot read {line!r}")
                break
            rules.add(fields[0])
            try:
                box = db.DBox(*(float(value) for value in fields[1:]))
            except ValueError:
                problems.append(f"{path}:{number}: cannot read {line!r}")
                break
            markers.setdefault(run.name, []).append((fields[0], box))
    return rules, markers, problems


def clip_flat(layout, top, window, margin, keep):
    """A flat cell of the shapes on the layers that keep() takes, clipped to
    the window grown by margin, without properties: the deck in deep mode
    keeps shapes with different properties (the nets' names) apart."""
    clipped = layout.clip(top.cell_index(), window.enlarged(margin, margin))
    layout.flatten(clipped, -1, True)
    cell = layout.cell(clipped)
    for index in layout.layer_indexes():
        if not keep(layout.get_info(index)):
            cell.shapes(index).clear()
            continue
        for shape in cell.shapes(index).each():
            if shape.prop_id:
                shape.prop_id = 0
    return clipped


def rule_name(category):
    """The rule of a deck category. A blank name gives the first word of the
    description (the deck names M1.S.2 so); a name that holds its description
    is cut at ' : ', and a rule written twice is taken once (the deck joins
    the two strings of LIG.LISD.S.7 into one)."""
    name = category.name().strip() or category.description.split(":")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def digest(path):
    found = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            found.update(block)
    return found.hexdigest()


def run_deck(deck, clip, report, log):
    """Runs the deck on a clip, unless the report beside it was written from
    a clip and a deck of the same content (their hashes in REPORT.key)."""
    key = pathlib.Path(f"{report}.key")
    want = f"{digest(clip)} {digest(deck)}\n"
    if key.is_file() and key.read_text() == want and pathlib.Path(report).is_file():
        return 0
    key.unlink(missing_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status == 0 and pathlib.Path(report).is_file():
        key.write_text(want)
    return status


def main():
    gds, table, out, parallel, control, runs = parse_args(sys.argv[1:])
    deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
    if not os.path.isfile(deck):
        raise SystemExit(f"FAIL no deck at {deck}")
    windows = unjudged(table)
    if not windows:
        raise SystemExit(f"FAIL {table} lists no window; nothing to judge")
    stock, run_markers, problems = stock_rules(runs)
    judged_by = judged_windows(table)
    for window in control:
        if window in windows or window not in judged_by:
            problems.append(f"control window {window[0]}:{window[1]} was judged by none of the table's runs")
    if not stock and not problems:
        problems.append("the runs list no stock rule")
    out.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    width, height = die.width() / columns, die.height() / rows
    boxes = {}
    for column, row in windows + [window for window in control if window not in windows]:
        if not (0 <= column < columns and 0 <= row < rows):
            problems.append(f"window {column}:{row} is outside the die's {columns} x {rows} grid")
            continue
        window = db.DBox(die.left + column * width, die.bottom + row * height,
                         die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        boxes[(column, row)] = window
        clipped = clip_flat(layout, top, window, MARGIN_UM,
                            lambda info: (info.layer, info.datatype) not in WELL_LAYERS | TOP_LAYERS)
        for layers, margin in ((WELL_LAYERS, WELL_MARGIN_UM), (TOP_LAYERS, TOP_MARGIN_UM)):
            wide = clip_flat(layout, top, window, margin, lambda info: (info.layer, info.datatype) in layers)
            layout.cell(clipped).copy_shapes(layout.cell(wide))
            layout.delete_cell(wide)
        clip_path = out / f"window_{column}_{row}.gds"
        layout.cell(clipped).name = f"clip_{column}_{row}"
        options = db.SaveLayoutOptions()
        options.select_this_cell(clipped)
        options.gds2_write_timestamps = False
        layout.write(str(clip_path), options)
    del layout

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        for (column, row) in boxes:
            stem = out / f"window_{column}_{row}"
            jobs[(column, row)] = pool.submit(run_deck, deck, f"{stem}.gds", f"{stem}.lyrdb", f"{stem}.log")
    lines = []
    for (column, row), window in boxes.items():
        stem = out / f"window_{column}_{row}"
        if jobs[(column, row)].result() != 0 or not pathlib.Path(f"{stem}.lyrdb").is_file():
            problems.append(f"window {column}:{row}: the deck failed or wrote no report ({stem}.log)")
            continue
        database = rdb.ReportDatabase("")
        database.load(f"{stem}.lyrdb")
        # a rule is its category's name, or where that is blank, the first
        # word of its description (the deck names M1.S.2 so)
        names = {category.rdb_id(): rule_name(category) for category in database.each_category()}
        counts, judged = {}, {}
        for item in database.each_item():
            rule = names.get(item.category_id(), "?")
            inside, shapes = False, 0
            for value in item.each_value():
                if value.is_string() or value.is_text() or value.is_float():
                    continue
                shape = value.box() if value.is_box() else (value.polygon().bbox() if value.is_polygon()
                        else value.path().bbox() if value.is_path()
                        else value.edge().bbox() if value.is_edge()
                        else value.edge_pair().bbox() if value.is_edge_pair() else None)
                if shape is None:
                    continue
                shapes += 1
                if shape.touches(window):
                    inside = True
            if shapes == 0:
                problems.append(f"window {column}:{row}: a {rule} marker with no shape that this script can read")
            if inside:
                counts[rule] = counts.get(rule, 0) + 1
                if rule not in stock:
                    judged[rule] = judged.get(rule, 0) + 1
        if (column, row) in control:
            run = next((name for name in judged_by.get((column, row), []) if name in run_markers), None)
            if run is None:
                problems.append(f"control window {column}:{row}: no run given here judged it")
                continue
            theirs = {}
            for rule, box in run_markers[run]:
                if box.touches(window):
                    theirs[rule] = theirs.get(rule, 0) + 1
            verdict = "same" if theirs == counts else "differs"
            if theirs != counts:
                problems.append(f"control window {column}:{row}: {run} found "
                                + (", ".join(f"{rule} {count}" for rule, count in sorted(theirs.items())) or "none"))
            lines.append("\t".join([f"{column}:{row} (control, {run})", verdict, str(sum(counts.values())),
                                    ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items())) or "none",
                                    ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"]))
            continue
        verdict = "fail" if judged else "pass"
        if judged:
            problems.append(f"window {column}:{row}: " + ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items())))
        lines.append("\t".join([f"{column}:{row}", verdict, str(sum(counts.values())),
                                ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items())) or "none",
                                ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"]))
    with open(out / "rest.tsv", "w") as stream:
        stream.write("# generated by scripts/drc_rest.py (make drc-rest)\n")
        stream.write("window\tverdict\tmarkers\toutside the runs' stock rules\tall markers by rule\n")
        stream.write("\n".join(lines) + "\n")
        stream.write(f"# stock rules met by {len(runs)} runs: {' '.join(sorted(stock))}\n")
    for line in lines:
        print("\t".join(line.split("\t")[:4]))
    done = sum(1 for line in lines if "(control" not in line)
    print(f"windows judged by the deck: {done} of {len(windows)} listed, and {len(lines) - done} control windows; "
          f"stock rules from {len(runs)} runs: {len(stock)}")
    if done != len(windows) and not problems:
        problems.append(f"{len(windows) - done} listed windows were not judged")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
