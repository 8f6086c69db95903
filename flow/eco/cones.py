#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cones.py
# Fan-in cones of changed registers, for the ECO
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Cells that end a cone: registers, latches, clock gates and macros
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rd_out")


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for kind, body in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in body.split(","):
            name = name.strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", name)
            if match:
                high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = kind
            elif name:
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = net.strip()
            pins[pin] = net[1:] if net.startswith("\\") else net
        cells[name] = (master, pins)
    return ports, cells


def is_output(master, pin):
    if master.startswith("fakeram"):
        return bool(MACRO_OUTPUT.match(pin))
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers", help="file of register name patterns, one a line")
    parser.add_argument("output")
    parser.add_argument("--stop", action="append", default=[],
                        help="instance pattern at whose outputs a cone ends")
    arguments = parser.parse_args()
    stops = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in arguments.stop]

    ports, cells = parse_netlist(arguments.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    sys.exit(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # A pattern followed by "gate" also takes the enable of the clock gate
    # in front of each matching register
    patterns = []
    gated = []
    for line in open(arguments.registers):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) > 2 or (len(fields) == 2 and fields[1] != "gate"):
            sys.exit(f"unreadable register line: {line.strip()}")
        pattern = re.compile(re.escape(fields[0]).replace(r"\*", ".*") + "$")
        patterns.append(pattern)
        if len(fields) == 2:
            gated.append(pattern)
    targets = sorted(name for name, (master, _) in cells.items()
                     if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram"))
                     and any(p.match(name) for p in patterns))
    used = {p.pattern for p in patterns if not any(p.match(t) for t in targets)}
    if used:
        sys.exit(f"no register matches {sorted(used)}")

    # Gate enables of the registers marked "gate"
    gates = {}
    for target in targets:
        if not any(p.match(target) for p in gated):
            continue
        clock = cells[target][1]["CLK"]
        if clock not in driver or not cells[driver[clock][0]][0].startswith("ICG"):
            sys.exit(f"{target} is marked gate but has no clock gate in {arguments.netlist}")
        gates[target] = cells[driver[clock][0]][1]["ENA"]

    # Backward walk from each target's data pin, and each marked gate's enable,
    # to registers, macros and ports
    cone = set()
    boundary = set()
    stack = [cells[t][1]["D"] for t in targets] + list(gates.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports or net not in driver:
            if net not in ports:
                sys.exit(f"net {net} in a cone has no driver")
            boundary.add(("port", net, net))
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master) or any(stop.match(name) for stop in stops):
            boundary.add(("cell", net, f"{name}/{pin}"))
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                stack.append(input_net)

    with open(arguments.output, "w") as out:
        out.write(f"# generated by flow/eco/cones.py from {arguments.netlist}\n")
        for kind, net, source in sorted(boundary):
            out.write(f"boundary {net} {kind} {source}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            out.write(f"cell {name} {master} " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) + "\n")
        for name in targets:
            master, pins = cells[name]
            out.write(f"register {name} {master} " + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) + "\n")
        for name, enable in sorted(gates.items()):
            out.write(f"gate {name} {enable}\n")
    print(f"{len(targets)} registers, {len(gates)} behind new gate enables, {len(cone)} cone cells, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
