#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eqcheck_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # The header ends at the first ");", which closes the port list.
    match = re.search(r"\bmodule\s+\S+\s*\(", text)
    if not match:
        sys.exit(f"{source}: no module header")
    header_end = text.index(");", match.end()) + 2
    header, body = text[:header_end], text[header_end:]

    for port in ports:
        name = re.escape(port)
        header, count = re.subn(rf",\s*{name}(?=\s*[,)])", "", header)
        if count == 0:
            header, count = re.subn(rf"(?<=\()\s*{name}\s*,", "", header)
        if count != 1:
            sys.exit(f"{source}: port {port} is not in the header")

        # The nets keep their drivers, so the declaration becomes a wire.
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    with open(copy, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
