#!/usr/bin/env python3
"""Find sign-off drc seeds that judge the windows no earlier run judged.

usage: drc_screen.py CONFIG LAYOUT.def WINDOWS.tsv OUT_DIR SEEDS LOG
                     [--screens N] [--budget N] [--cores J] [--until EPOCH]

Each seed in SEEDS (a list such as 400-999,1200) starts
`signoff run CONFIG --only drc --seed N -j J --out OUT_DIR/seedN`. A run cuts
all the clips that it will judge before the deck starts on the first one, so
once the first window's log is there and the clips stop coming, the clips are
placed on the die's grid as in scripts/drc_windows.py. A run that holds a
window on the list of WINDOWS.tsv ("not judged by any run") goes on to its
end; a run that holds none is stopped there, its folder removed, and counts
for nothing. A window held by a run that goes on leaves the list; when the
list is empty no new seed starts.

A run waiting for its clips takes one core, and one going on takes J (-j J):
a new seed starts while they add up to less than --budget cores and fewer
than --screens runs wait (each holds about 4 GB). No seed starts after
--until (seconds since the epoch). LOG gets a line a seed: kept or stopped,
with the windows that it holds from the list. The script waits for the kept runs, then exits 1 if any
of them has no report or the list is not empty.
"""

import math
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drc_windows  # noqa: E402


def seeds_of(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = (int(value) for value in part.split("-"))
            seeds += range(first, last + 1)
        elif part:
            seeds.append(int(part))
    return seeds


def unjudged(path):
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"# not judged by any run: (.*)", line)
        if found:
            text = found.group(1).strip()
            return set() if text == "none" else {tuple(int(v) for v in item.split(":")) for item in text.split()}
    raise SystemExit(f"{path}: no line of windows not judged")


def stop(process):
    """End a run and every process of its session (the deck's workers have
    process groups of their own), until none is left."""
    session = process.pid
    for _ in range(60):
        members = []
        for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
            try:
                fields = stat.read_text().rsplit(")", 1)[1].split()
            except OSError:
                continue
            if int(fields[3]) == session and fields[0] != "Z":
                members.append(int(stat.parent.name))
        if not members:
            break
        for pid in members:
            try:
                os.kill(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        time.sleep(1)
    else:
        raise SystemExit(f"run {session}: processes left after a minute")
    process.wait()


def main():
    args = sys.argv[1:]
    options = {"--screens": 7, "--budget": 14, "--cores": 4, "--until": 0}
    positional = []
    while args:
        item = args.pop(0)
        if item in options:
            options[item] = int(args.pop(0))
        else:
            positional.append(item)
    if len(positional) != 6:
        raise SystemExit(__doc__)
    config, layout, windows, out_dir, seed_text, log_path = positional
    out_dir = pathlib.Path(out_dir).resolve()
    die = drc_windows.die_of(layout)
    columns = math.ceil((die[2] - die[0]) / drc_windows.WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / drc_windows.WINDOW_UM)
    grid = (die[0], die[1], (die[2] - die[0]) / columns, (die[3] - die[1]) / rows, columns, rows)
    wanted = unjudged(windows)
    pending = [seed for seed in seeds_of(seed_text) if not (out_dir / f"seed{seed}" / "report.json").exists()]
    screening, kept, finished = {}, {}, []
    log = open(log_path, "a", buffering=1)
    log.write(f"# {time.strftime('%Y-%m-%d %H:%M:%S')} screening for {len(wanted)} windows: "
              + " ".join(f"{c}:{r}" for c, r in sorted(wanted)) + "\n")

    def start(seed):
        run = out_dir / f"seed{seed}"
        stream = open(out_dir / f"seed{seed}.log", "w")
        process = subprocess.Popen(["signoff", "run", config, "--only", "drc", "--seed", str(seed),
                                    "-j", str(options["--cores"]), "--out", str(run)],
                                   stdout=stream, stderr=subprocess.STDOUT, start_new_session=True,
                                   preexec_fn=lambda: pathlib.Path("/proc/self/oom_score_adj").write_text("1000"))
        return {"process": process, "run": run, "clips": -1, "since": time.time()}

    while True:
        for seed, entry in list(screening.items()):
            drc = entry["run"] / "drc"
            clips = sorted(drc.glob("window*.gds")) if drc.is_dir() else []
            started = drc.is_dir() and any(drc.glob("window*.log"))
            if entry["process"].poll() is not None:
                log.write(f"seed{seed}\tended before its clips were read (exit {entry['process'].returncode})\n")
                del screening[seed]
                finished.append(seed)
                continue
            if not started or len(clips) != entry["clips"]:
                entry["clips"] = len(clips)
                continue
            placed = [drc_windows.place_clip(clip, grid) for clip in clips]
            hits = sorted(set(placed) & wanted)
            del screening[seed]
            if hits:
                wanted -= set(hits)
                kept[seed] = entry
                log.write(f"seed{seed}\tkept\t{len(clips)} clips\t" + " ".join(f"{c}:{r}" for c, r in hits) + "\n")
            else:
                stop(entry["process"])
                shutil.rmtree(entry["run"], ignore_errors=True)
                (out_dir / f"seed{seed}.log").unlink(missing_ok=True)
                if entry["run"].exists():
                    raise SystemExit(f"{entry['run']}: could not be removed")
                log.write(f"seed{seed}\tstopped\t{len(clips)} clips\t-\n")
        for seed, entry in list(kept.items()):
            if entry["process"].poll() is not None:
                log.write(f"seed{seed}\tended\texit {entry['process'].returncode}\n")
                subprocess.run([sys.executable, str(pathlib.Path(__file__).resolve().parent / "drc_windows.py"),
                                "--prune", str(entry["run"])], check=False)
                del kept[seed]
                finished.append(seed)
        open_time = not options["--until"] or time.time() < options["--until"]
        while (pending and wanted and open_time and len(screening) < options["--screens"]
               and len(screening) + options["--cores"] * len(kept) < options["--budget"]):
            seed = pending.pop(0)
            screening[seed] = start(seed)
        if not screening and not kept:
            break
        time.sleep(10)
    missing = [seed for seed in finished if not (out_dir / f"seed{seed}" / "report.json").exists()]
    log.write(f"# {time.strftime('%Y-%m-%d %H:%M:%S')} still not held by a run: "
              + (" ".join(f"{c}:{r}" for c, r in sorted(wanted)) or "none")
              + (f"; kept runs without a report: {' '.join(map(str, missing))}" if missing else "") + "\n")
    if wanted or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
