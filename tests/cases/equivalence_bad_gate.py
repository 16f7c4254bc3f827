#!/usr/bin/env python3
"""Bad input for the equivalence check: the placed netlist with one AND2 of bank 3 made an OR2."""
import re
import sys

MACRO = r"\g_bank[3].u_bank.u_window_macro.u_macro"


def flat(text):
    return re.sub(r"\s+", "", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: equivalence_bad_gate.py NETLIST COPY")
    source, copy = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    instances = list(re.finditer(r"^ *(\w+) +(\\\S+|\w+) *\(([^;]*)\);", text, re.M))

    # The gate that drives bit 0 of the window macro's write data. A gate this
    # close to a macro pin shows at a compared pin in the same cycle.
    macro = next((m for m in instances if m.group(2) == MACRO), None)
    if macro is None:
        sys.exit(f"{source}: no instance {MACRO}")
    bus = re.search(r"\.wdata_in\(\{([^}]*)\}\)", macro.group(3))
    if bus is None:
        sys.exit(f"{source}: {MACRO} has no wdata_in bus")
    bit0 = flat(bus.group(1).split(",")[-1])
    driver = next((m for m in instances if f".Y({bit0})" in flat(m.group(3))), None)
    if driver is None or not driver.group(1).startswith("AND2x2_"):
        sys.exit(f"{source}: wdata_in[0] of {MACRO} is not driven by an AND2x2")

    master = driver.group(1)
    swapped = master.replace("AND2x2_", "OR2x2_")
    start = driver.start(1)
    text = text[:start] + swapped + text[start + len(master):]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{driver.group(2)}: {master} made {swapped}")


if __name__ == "__main__":
    main()
