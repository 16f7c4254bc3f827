#!/usr/bin/env python3
"""Static drop of one layout at 16 phases of the assumed bump array.

usage: ir_sweep.py LAYOUT.def OUT_DIR [--config CONFIG] [--parallel N] [--cores N]
                   [--narrow N --while-running PID] [--phases DX,DY;...] [--table-only]

The array is shifted by 0, 12.5, 25 and 37.5 um in x and in y. For each phase,
scripts/bump_sites.py writes the feed points under the shifted pads, and the
sign-off's ir check runs alone on the layout in a folder of its own. The
table gives the drop on each rail with the instance and place of the worst
point, and the script exits 1 when a phase is over the limit of the locked
limits file, or when a phase did not give both figures.

Each phase keeps the checksum of the layout it ran on, and a phase of another
layout counts as one without figures. Once all 16 phases have figures,
worst.json names the worst phase, the one whose higher rail is highest (the
first such in the table's order), for scripts/bump_sites.py --sweep.

With --while-running, no more than --narrow phases run at a time while that
process lives (a zombie counts as ended), and --parallel once it has ended,
so that the sweep can run beside another large job within the memory. The
phases' processes are the first that the kernel ends when memory runs out,
and a phase that ends without both figures runs once more.
"""

import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import threading
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
STEPS = (0.0, 12.5, 25.0, 37.5)
NETS = ("VDD", "VSS")


def phase_name(dx, dy):
    return f"x{dx:g}_y{dy:g}"


def configuration(config, bumps, layout):
    """The configuration's text with the phase's feed points and the layout's DEF."""
    text = config.read_text()
    text, count = re.subn(r'"[^"]*\.bumps\.toml"', f'"{bumps}"', text)
    if count != 1:
        raise SystemExit(f"{config}: expected one included .bumps.toml file, found {count}")
    text, count = re.subn(r'(?m)^def = "[^"]*"', f'def = "{layout}"', text)
    if count != 1:
        raise SystemExit(f"{config}: expected one 'def =' line under [files], found {count}")
    return text


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_phase(layout, digest, out, config, dx, dy, cores):
    folder = out / phase_name(dx, dy)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "layout.sha256").write_text(digest + "\n")
    bumps = folder / "bumps.toml"
    sites = subprocess.run([sys.executable, str(ROOT / "scripts/bump_sites.py"), str(layout), str(bumps),
                            "--shift", f"{dx},{dy}"], capture_output=True, text=True)
    (folder / "bump_sites.log").write_text(sites.stdout + sites.stderr)
    if sites.returncode:
        return f"feed points not written: {(sites.stdout + sites.stderr).strip().splitlines()[-1]}"
    phase_config = folder / f"{config.stem}.toml"
    phase_config.write_text(configuration(config, bumps, layout))
    # A phase without both figures, as when the kernel ends one of its tools
    # for want of memory, runs once more; its processes are the first that
    # the kernel ends.
    for attempt in (1, 2):
        with open(folder / "signoff.log", "w") as log:
            subprocess.run(["signoff", "run", str(phase_config), "--only", "ir", "-j", str(cores),
                            "--out", str(folder / "signoff")], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                           preexec_fn=first_to_end)
        figures = read_phase(out, digest, dx, dy)
        if not isinstance(figures, str):
            break
        print(f"phase {phase_name(dx, dy)}: {figures} after attempt {attempt}", flush=True)
    return None


def first_to_end():
    with open("/proc/self/oom_score_adj", "w") as score:
        score.write("1000")


def alive(pid):
    """Whether the process runs, a zombie counting as ended."""
    try:
        state = pathlib.Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()[0]
    except (FileNotFoundError, ProcessLookupError, IndexError):
        return False
    return state not in ("Z", "X")


class Slots:
    """At most `narrow` phases at a time while `pid` lives, else `wide`."""

    def __init__(self, wide, narrow, pid):
        self.wide, self.narrow, self.pid = wide, narrow, pid
        self.running = 0
        self.changed = threading.Condition()

    def allowed(self):
        return self.narrow if self.pid and alive(self.pid) else self.wide

    def __enter__(self):
        with self.changed:
            while self.running >= self.allowed():
                self.changed.wait(timeout=30)
            self.running += 1

    def __exit__(self, *exc):
        with self.changed:
            self.running -= 1
            self.changed.notify_all()


def gated_phase(slots, *args):
    with slots:
        return run_phase(*args)


def read_phase(out, digest, dx, dy):
    """{net: (percent, text)} from the phase's report, or a reason why there is none."""
    folder = out / phase_name(dx, dy)
    stamp = folder / "layout.sha256"
    if not stamp.is_file() or stamp.read_text().strip() != digest:
        return "not run on this layout"
    report = folder / "signoff" / "report.json"
    if not report.is_file():
        return f"no report ({folder / 'signoff.log'})"
    data = json.loads(report.read_text())
    found = data.get("checks", {}).get("ir")
    if found is None:
        return "the report has no ir check"
    items = {item["name"]: item for item in found.get("items", [])}
    result = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            return f"no drop/{net} item ({found.get('status')}: {'; '.join(found.get('notes', []))})"
        figure = re.match(r"([\d.]+) % ", item.get("text", ""))
        if not figure:
            raise SystemExit(f"{report}: unparsed drop/{net} item: {item.get('text')}")
        result[net] = (float(figure.group(1)), item["text"])
    return result


def where(text):
    """'12.3 mV at INSTANCE (x, y)' as 'INSTANCE (x, y)'."""
    found = re.search(r" at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
    if not found:
        raise SystemExit(f"unparsed worst point: {text}")
    return found.group(1), float(found.group(2)), float(found.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/ackagg.toml")
    parser.add_argument("--parallel", type=int, default=4)
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--narrow", type=int, default=1, help="phases at a time while --while-running lives")
    parser.add_argument("--while-running", type=int, metavar="PID")
    parser.add_argument("--phases", help="a subset, as DX,DY;DX,DY")
    parser.add_argument("--table-only", action="store_true", help="tabulate the runs already in OUT_DIR")
    args = parser.parse_args()

    limits = tomllib.loads((ROOT / "signoff/ackagg.limits.toml").read_text())
    limit = float(limits["limits"]["ir_drop_pct"])
    layout = args.layout.resolve()
    out = args.out.resolve()
    phases = [(dx, dy) for dy in STEPS for dx in STEPS]
    if args.phases:
        phases = [tuple(float(v) for v in pair.split(",")) for pair in args.phases.split(";")]

    if not layout.is_file():
        raise SystemExit(f"{layout}: no such layout")
    digest = checksum(layout)
    out.mkdir(parents=True, exist_ok=True)
    (out / "worst.json").unlink(missing_ok=True)

    failed_setup = {}
    if not args.table_only:
        slots = Slots(args.parallel, min(args.narrow, args.parallel), args.while_running)
        with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
            runs = {pool.submit(gated_phase, slots, layout, digest, out, args.config.resolve(), dx, dy, args.cores):
                    (dx, dy) for dx, dy in phases}
            for run in concurrent.futures.as_completed(runs):
                if reason := run.result():
                    failed_setup[runs[run]] = reason
                print(f"phase {phase_name(*runs[run])} done at {time.strftime('%H:%M:%S')}", flush=True)

    rows, bad = [], []
    worst = {net: (0.0, None) for net in NETS}
    worst_phase = (0.0, None, None)
    for dx, dy in phases:
        result = failed_setup.get((dx, dy)) or read_phase(out, digest, dx, dy)
        if isinstance(result, str):
            bad.append(f"{phase_name(dx, dy)}: {result}")
            rows.append((dx, dy, None, None))
            continue
        rows.append((dx, dy, result["VDD"], result["VSS"]))
        for net in NETS:
            if result[net][0] > limit:
                bad.append(f"{phase_name(dx, dy)}: {net} {result[net][0]:.2f}% over {limit:g}%")
            if result[net][0] > worst[net][0]:
                worst[net] = (result[net][0], (dx, dy))
            if result[net][0] > worst_phase[0]:
                worst_phase = (result[net][0], net, (dx, dy))

    lines = ["Shift x (um)\tShift y (um)\tVDD (%)\tVDD worst point\tVSS (%)\tVSS worst point"]
    for dx, dy, vdd, vss in rows:
        cells = [f"{dx:g}", f"{dy:g}"]
        for figure in (vdd, vss):
            if figure is None:
                cells += ["none", "none"]
            else:
                instance, x, y = where(figure[1])
                cells += [f"{figure[0]:.2f}", f"{instance} ({x:.1f}, {y:.1f})"]
        lines.append("\t".join(cells))
    (out / "sweep.tsv").write_text("\n".join(lines) + "\n")

    print(f"layout {layout}")
    print(f"{'dx':>5} {'dy':>5} {'VDD %':>6} {'VSS %':>6}  worst VDD point / worst VSS point")
    for dx, dy, vdd, vss in rows:
        if vdd is None:
            print(f"{dx:5g} {dy:5g}   none   none")
            continue
        print(f"{dx:5g} {dy:5g} {vdd[0]:6.2f} {vss[0]:6.2f}  "
              f"({where(vdd[1])[1]:.1f}, {where(vdd[1])[2]:.1f}) / ({where(vss[1])[1]:.1f}, {where(vss[1])[2]:.1f})")
    for net in NETS:
        if worst[net][1] is not None:
            print(f"worst {net}: {worst[net][0]:.2f}% at shift {worst[net][1][0]:g}, {worst[net][1][1]:g} um")

    # The worst phase stands only for a whole sweep of this layout.
    complete = not args.phases and all(vdd is not None for _, _, vdd, _ in rows)
    if complete and worst_phase[1] is not None:
        drop, net, shift = worst_phase
        (out / "worst.json").write_text(json.dumps(
            {"layout": str(layout), "sha256": digest, "shift": list(shift), "net": net, "drop_pct": drop},
            indent=1) + "\n")
        print(f"worst phase: shift {shift[0]:g}, {shift[1]:g} um, {net} {drop:.2f}%")
    if bad:
        for line in bad:
            print(f"FAIL {line}")
        print(f"SWEEP FAIL: {len(bad)} of {len(phases)} phases over {limit:g}% or without figures")
        sys.exit(1)
    print(f"SWEEP PASS: every one of {len(phases)} phases at or under {limit:g}% on both rails")


if __name__ == "__main__":
    main()
