#!/usr/bin/env python3
"""Which of the die's DRC windows a set of sign-off drc runs judged.

usage: drc_windows.py LAYOUT.def OUT.tsv RUN_DIR...
       drc_windows.py --prune RUN_DIR...

Each RUN_DIR is the --out folder of one `signoff run --only drc --seed N`.
The run's note gives how many windows it judged and how many the die has, and
its drc folder keeps one GDS clip a window. The clip holds every shape that
touches the window, so the window is found from the via cuts in it, which
are small and lie within a micron of its edges. The die is cut into windows
of at most 10 um, as many across as its width needs and as many up as its
height needs, and their count must equal the note's.

--prune shrinks a finished run's folder to what this script reads: each
clip is written again with its via cuts only, as windowN.cuts.gds.gz, and
the clip, the run's copy of the layout and its routing folder are removed.
The report, the markers (windowN.lyrdb) and the logs stay. A clip is removed
only once its cut copy has been read back with the same cuts. Every run must
have judged the same GDS, by the hash in its report.

Beside the table, OUT_draw.tsv shows how the draw falls: the windows sorted
by the routed signal wires in them (the end points of the DEF's routed
segments, counted in the window of each end point), in 13 groups of equal
size, with each group's share of runs that judged a window, and the runs
that a window of that share needs, on average, to come up once.

The table lists, for each run, its seed, its verdict, the windows that it
judged (column and row, from the die's lower left) and its markers outside
the rules that stock blocks break. The script exits 1 when a run failed, a
clip could not be placed, or a window was judged by no run.
"""

import json
import math
import pathlib
import re
import shutil
import sys

import klayout.db as db

WINDOW_UM = 10.0
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)


def die_of(layout):
    with open(layout) as stream:
        for line in stream:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                dbu = float(units.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return [int(v) / dbu for v in found.groups()]
    raise SystemExit(f"{layout}: no DIEAREA")


def wire_points(layout, grid):
    """(column, row) -> end points of routed signal segments in the DEF."""
    x0, y0, width, height, columns, rows = grid
    points, nets, dbu = {}, False, None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(layout) as stream:
        for line in stream:
            text = line.strip()
            if dbu is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if units:
                    dbu = float(units.group(1))
                continue
            if text.startswith("NETS "):
                nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not nets or not ("ROUTED" in text or text.startswith("NEW")):
                continue
            x = y = None
            for found_x, found_y in point.findall(text):
                x = x if found_x == "*" else int(found_x)
                y = y if found_y == "*" else int(found_y)
            if x is None or y is None:
                continue
            column = min(columns - 1, max(0, math.floor((x / dbu - x0) / width)))
            row = min(rows - 1, max(0, math.floor((y / dbu - y0) / height)))
            points[(column, row)] = points.get((column, row), 0) + 1
    return points


def draw_summary(path, counts, points, runs, windows):
    ordered = sorted(windows, key=lambda window: (points.get(window, 0), window))
    groups = 13
    size = math.ceil(len(ordered) / groups)
    rows = ["wire end points\twindows\tshare of runs judging a window\truns to come up once\tnever judged"]
    for start in range(0, len(ordered), size):
        group = ordered[start:start + size]
        share = sum(counts.get(window, 0) for window in group) / (len(group) * runs)
        rows.append(f"{points.get(group[0], 0)} to {points.get(group[-1], 0)}\t{len(group)}\t{share:.3f}\t"
                    + (f"{1 / share:.0f}" if share else "-") + f"\t{sum(1 for window in group if not counts.get(window))}")
    with open(path, "w") as out:
        out.write(f"# {runs} runs, {len(windows)} windows\n" + "\n".join(rows) + "\n")
    return rows


def place_clip(path, grid):
    """(column, row) of the window that a clip was cut for, or None."""
    x0, y0, width, height, columns, rows = grid
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CUT_LAYERS:
            continue
        for shape in top.shapes(index).each():
            found = shape.bbox()
            if found.width() < 400 and found.height() < 400:
                box += found
    if box.empty():
        return None
    box = box.to_dtype(layout.dbu)
    column = math.floor((box.center().x - x0) / width)
    row = math.floor((box.center().y - y0) / height)
    if not (0 <= column < columns and 0 <= row < rows):
        return None
    # the cuts must fill the window, give or take the clip's margin
    window = db.DBox(x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
    if not window.enlarged(1.0, 1.0).contains(box.p1) or not window.enlarged(1.0, 1.0).contains(box.p2):
        return None
    return column, row


def cuts_of(layout):
    """Sorted cut shapes of a clip, as (layer, box) strings."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CUT_LAYERS:
            continue
        for cell in layout.each_cell():
            found += [f"{info.layer}/{info.datatype} {shape.bbox()}" for shape in cell.shapes(index).each()]
    return sorted(found)


def prune(runs):
    problems = []
    for run in map(pathlib.Path, runs):
        if not (run / "report.json").is_file():
            problems.append(f"{run}: no report.json, left as it is")
            continue
        for clip in sorted((run / "drc").glob("window*.gds")):
            layout = db.Layout()
            layout.read(str(clip))
            before = cuts_of(layout)
            for index in layout.layer_indexes():
                if layout.get_info(index).layer not in CUT_LAYERS:
                    layout.clear_layer(index)
            target = clip.with_name(clip.stem + ".cuts.gds.gz")
            layout.write(str(target))
            again = db.Layout()
            again.read(str(target))
            if cuts_of(again) != before:
                problems.append(f"{clip}: the cut copy differs, clip kept")
                continue
            clip.unlink()
        for folder in ("layout", "routing"):
            if (run / folder).is_dir():
                shutil.rmtree(run / folder)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--prune":
        prune(sys.argv[2:])
        return
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    die = die_of(sys.argv[1])
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    grid = (die[0], die[1], (die[2] - die[0]) / columns, (die[3] - die[1]) / rows, columns, rows)
    judged, lines, problems, judged_gds = set(), [], [], None
    for run in map(pathlib.Path, sys.argv[3:]):
        report = run / "report.json"
        if not report.is_file():
            problems.append(f"{run}: no report.json")
            continue
        data = json.loads(report.read_text())
        gds = sorted(value for key, value in data.get("inputs", {}).items() if key.endswith(".gds"))
        if len(gds) != 1:
            problems.append(f"{run}: the report names {len(gds)} GDS inputs")
        elif judged_gds is None:
            judged_gds = gds[0]
        elif gds[0] != judged_gds:
            problems.append(f"{run}: judged GDS {gds[0][:12]}, other runs {judged_gds[:12]}")
        check = data["checks"].get("drc")
        if check is None:
            problems.append(f"{run}: the report has no drc check")
            continue
        note = next((re.search(r"ran on (\d+) of the die's (\d+) windows", text) for text in check.get("notes", [])
                     if "windows" in text), None)
        if note is None:
            problems.append(f"{run}: no note of the windows judged")
            continue
        count, total = int(note.group(1)), int(note.group(2))
        if total != columns * rows:
            problems.append(f"{run}: the note gives {total} windows, the die's grid {columns} x {rows}")
        clips = sorted(list((run / "drc").glob("window*.gds")) + list((run / "drc").glob("window*.cuts.gds.gz")),
                       key=lambda path: int(re.match(r"window(\d+)", path.name).group(1)))
        if len(clips) != count:
            problems.append(f"{run}: {len(clips)} clips for {count} windows")
        placed = []
        for clip in clips:
            window = place_clip(clip, grid)
            if window is None:
                problems.append(f"{clip}: could not be placed on the grid")
                continue
            placed.append(window)
        if len(set(placed)) != len(placed):
            problems.append(f"{run}: two clips on one window")
        failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
        if check.get("status") != "pass":
            problems.append(f"{run}: drc {check.get('status')}: {', '.join(failed)}")
        new = set(placed) - judged
        judged |= set(placed)
        lines.append("\t".join([run.name, check.get("status", ""), str(len(placed)), str(len(new)), str(len(judged)),
                                ",".join(failed) or "none", " ".join(f"{c}:{r}" for c, r in sorted(placed))]))
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - judged)
    counts = {}
    for line in lines:
        for item in line.split("\t")[6].split():
            column, row = (int(value) for value in item.split(":"))
            counts[(column, row)] = counts.get((column, row), 0) + 1
    if lines:
        draw = draw_summary(re.sub(r"(\.tsv)?$", "_draw.tsv", sys.argv[2], count=1), counts,
                            wire_points(sys.argv[1], grid), len(lines),
                            [(c, r) for c in range(columns) for r in range(rows)])
    with open(sys.argv[2], "w") as out:
        out.write("run\tdrc\twindows\tnew\tunion\tfailed items\twindows judged (column:row)\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"# not judged by any run: {' '.join(f'{c}:{r}' for c, r in missing) or 'none'}\n")
    for line in lines:
        print("\t".join(line.split("\t")[:6]))
    print(f"windows judged: {len(judged)} of {columns * rows} ({columns} x {rows} of "
          f"{grid[2]:.3f} x {grid[3]:.3f} um); not judged: {len(missing)}; GDS sha256 {judged_gds}")
    if lines:
        print("\n".join(draw))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
