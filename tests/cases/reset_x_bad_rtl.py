#!/usr/bin/env python3
"""Bad input for the reset check: a copy of the RTL whose AXI write response valid has no reset."""
import pathlib
import re
import shutil
import sys

UNIT = "ackagg_axi_slave.v"
RESET = re.compile(r"(if \(axi_rst_bus\) begin\n(?:[ \t]+\w+ <= [^;\n]*;\n)*?)[ \t]+bvalid <= 1'b0;\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_x_bad_rtl.py RTL_DIR COPY_DIR")
    source, copy = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    units = sorted(source.glob("*.v"))
    if not units:
        sys.exit(f"{source}: no RTL")
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for unit in units:
        shutil.copy(unit, copy / unit.name)

    path = copy / UNIT
    text = path.read_text()
    changed, count = RESET.subn(r"\1", text)
    if count != 1:
        sys.exit(f"{source / UNIT}: found {count} resets of bvalid, expected 1")
    path.write_text(changed)
    print(f"{path}: bvalid reset removed")


if __name__ == "__main__":
    main()
