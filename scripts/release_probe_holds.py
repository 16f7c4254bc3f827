#!/usr/bin/env python3
"""Where in its hold each late free-link record of the after-release probe
was taken, counted back from the release.

The probe prints the turns (length and first offset) and, for at most 1,000
groups of a class in a run, the group's offset into the hold with the cycle
at which its worst record was taken. The cycle of the first record is found
as the one that puts the most of those lines on a turn's start.
"""
import re
import sys
from pathlib import Path

TURN = re.compile(r"turn \d+ holds links \w+ for (\d+) cycles from offset (\d+)")
MISS = re.compile(r"free links during the hold at (\d+): .*taken at cycle (\d+)\)")


def main():
    status = 0
    for banks in (8, 12):
        logs = sorted(Path(sys.argv[1]).glob(f"b{banks}_s*.log"))
        before, lines, unplaced = [], 0, 0
        for log in logs:
            text = log.read_text()
            starts = {int(offset) - 1: int(length) for length, offset in TURN.findall(text)}
            misses = [(int(into), int(cycle)) for into, cycle in MISS.findall(text)]
            lines += len(misses)
            best = (0, None)
            for into, cycle in misses:
                for start in starts:
                    first = cycle - into - start
                    hits = sum(1 for i, c in misses if c - first - i in starts)
                    if hits > best[0]:
                        best = (hits, first)
            for into, cycle in misses:
                start = cycle - best[1] - into if best[1] is not None else None
                if start in starts:
                    before.append(starts[start] - into)
                else:
                    unplaced += 1
        if not logs:
            print(f"FAIL holds at {banks} banks: no run")
            status = 1
        elif unplaced or not before:
            print(f"FAIL holds at {banks} banks: {unplaced} of {lines} lines not placed on a turn")
            status = 1
        else:
            print(f"  {banks} banks: {lines} shown groups with a late free-link record during a hold, "
                  f"taken {min(before)} to {max(before)} cycles before the release")
    sys.exit(status)


if __name__ == "__main__":
    main()
