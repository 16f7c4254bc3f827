#!/usr/bin/env python3
"""Bad input for the scan shift check: the SI pins of two flops two apart on one chain swapped."""
import re
import sys

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(SI|QN)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift_bad_si.py NETLIST COPY")
    source, copy = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = {pin.group(1): (pin.group(2).strip(), pin.start(2) + match.start(3), pin.end(2) + match.start(3))
                for pin in PIN.finditer(match.group(3))}
        if "SI" in pins and "QN" in pins:
            flops.append((match.group(2), pins))
    by_output = {pins["QN"][0]: (name, pins) for name, pins in flops}
    by_input = {pins["SI"][0]: (name, pins) for name, pins in flops}

    # first run of three flops wired QN straight to SI, with no buffer between
    for name, pins in flops:
        before = by_output.get(pins["SI"][0])
        after = by_input.get(pins["QN"][0])
        if before and after:
            break
    else:
        sys.exit(f"{source}: no three flops in a row on a chain")

    # The chain now runs from the first flop's source straight to the last
    # flop, and the first two flops close a loop of their own.
    first, last = before, after
    edits = sorted([(first[1]["SI"], last[1]["SI"][0]), (last[1]["SI"], first[1]["SI"][0])],
                   key=lambda edit: edit[0][1], reverse=True)
    for (_, start, end), net in edits:
        text = text[:start] + net + " " + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"SI of {first[0]} and {last[0]} swapped, around {name}")


if __name__ == "__main__":
    main()
