#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and polarity."""
import argparse
import re
import sys

CHAINS = 8
BALANCE = 0.10

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
PORT_DECL = re.compile(r"\b(input|output|inout)\b\s*(?:reg\b|wire\b)?\s*(\[[^\]]*\])?\s*"
                       r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"^\s*(?:module\b[^;]*;|(?:input|output|inout|wire)\b[^;]*;|endmodule\b)", re.M)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan chains: {message}")


def read_directions(files):
    outputs = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module in MODULE.finditer(text):
            names = set()
            for decl in PORT_DECL.finditer(module.group(2)):
                if decl.group(1) == "output":
                    names.update(name.strip() for name in decl.group(3).split(","))
            outputs[module.group(1)] = names
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = DECLARATION.sub("", text)
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = NET.findall(pin.group(2))
        if PIN.sub("", body).replace(",", "").strip():
            fail(f"{name}: unparsed pins {body.strip()[:80]}")
        if name in instances:
            fail(f"instance {name} appears twice")
        instances[name] = (master, pins)

    # Anything left over is a statement the tracer does not know.
    rest = INSTANCE.sub("", text).strip()
    if rest:
        fail(f"{path}: unparsed text {rest[:80]!r}")
    return instances


# cell kinds by master name
def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("DLL"):
        return "latch"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    # Repair also takes the clock inverters (CKINVDC) as plain inverters.
    if master.startswith(("INV", "CKINVDC")):
        return "inverter"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--svh", required=True, help="parameter file for the testbench")
    parser.add_argument("--top", default="ackagg")
    args = parser.parse_args()

    outputs = read_directions(args.cells)
    instances = read_netlist(args.netlist)
    if not instances:
        fail(f"{args.netlist}: no instances")
        return 1

    # driver of every net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            fail(f"no model for {master} ({name})")
            continue
        for pin, nets in pins.items():
            if pin in outputs[master]:
                for net in nets:
                    if net in driver:
                        fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
                    driver[net] = (name, pin)

    flops = {name for name, (master, _) in instances.items() if kind(master) == "flop"}
    clock_gates = {name for name, (master, _) in instances.items() if master.startswith("ICG")}
    if not flops:
        fail("no SDFH cells")

    # walk back from scan_out through buffers, inverters, latches and flops
    lengths = []
    inverts = []
    owner = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flop_count = latches = buffers = inverters = 0
        start = None
        seen = set()
        while True:
            if net.startswith("scan_in["):
                start = net
                break
            if net not in driver:
                fail(f"chain {chain}: net {net} has no driver")
                break
            name, pin = driver[net]
            if name in seen:
                fail(f"chain {chain}: loop at {name}")
                break
            seen.add(name)
            master, pins = instances[name]
            cell = kind(master)
            if cell == "flop" and pin == "QN":
                if name in owner:
                    fail(f"chain {chain}: {name} is already on chain {owner[name]}")
                owner[name] = chain
                flop_count += 1
                source = "SI"
            elif cell == "latch" and pin == "Q":
                latches += 1
                source = "D"
            elif cell == "buffer":
                buffers += 1
                source = "A"
            elif cell == "inverter":
                inverters += 1
                source = "A"
            else:
                fail(f"chain {chain}: {net} is driven by {master} {name} pin {pin}")
                break
            if len(pins.get(source, [])) != 1:
                fail(f"chain {chain}: {name} has no single net on {source}")
                break
            net = pins[source][0]
        if start is not None and start != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {start}")
        odd = (flop_count + inverters) % 2
        lengths.append(flop_count)
        inverts.append(odd)
        print(f"chain {chain}: {flop_count} flops, {latches} lockup latches, {buffers} buffers, "
              f"{inverters} inverters, {'inverting' if odd else 'non-inverting'}")

    # every scan cell on a chain
    missing = sorted(flops - set(owner))
    if missing:
        fail(f"{len(missing)} of {len(flops)} SDFH cells are on no chain, for example {missing[0]}")

    # SE of scan cells and clock gates reaches scan_en without inversion
    def reaches_scan_en(net):
        inverted = 0
        for _ in range(64):
            if net == "scan_en":
                return inverted == 0
            if net not in driver:
                return False
            name, _ = driver[net]
            master, pins = instances[name]
            if kind(master) == "inverter":
                inverted ^= 1
            elif kind(master) != "buffer":
                return False
            net = pins.get("A", [""])[0]
        return False

    wrong_enable = [name for name in sorted(flops | clock_gates)
                    if len(instances[name][1].get("SE", [])) != 1
                    or not reaches_scan_en(instances[name][1]["SE"][0])]
    if wrong_enable:
        fail(f"{len(wrong_enable)} cells have SE off scan_en, for example {wrong_enable[0]}")
    else:
        print(f"SE of {len(flops)} scan cells and {len(clock_gates)} clock gates reaches scan_en")

    # balance
    if min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        verdict = "PASS" if spread <= BALANCE else "FAIL"
        line = f"chains of {' '.join(map(str, lengths))} differ by {100 * spread:.1f}% (limit {100 * BALANCE:.0f}%)"
        if verdict == "FAIL":
            fail(line)
        else:
            print(f"PASS scan balance: {line}")
    else:
        fail("a chain has no flops")

    with open(args.svh, "w") as handle:
        handle.write(f"// chains of {args.netlist}\n")
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")

    if failures:
        print(f"FAIL scan chains: {len(failures)} faults")
        return 1
    print(f"PASS scan chains: {sum(lengths)} flops on {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
