#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cones.py
# SRAM clock gates of the gated netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
MACROS = ("fakeram_256x64", "fakeram_256x128")


def read_netlist(path):
    cells = {}
    statement = []
    in_module = False
    for line in open(path):
        if re.match(r"^\s*module\b", line):
            in_module = True
            continue
        if not in_module:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(part.strip() for part in statement)
        statement = []
        match = INSTANCE.match(text)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "L", "H", "Q", "QN"):
                drivers[net] = (name, master, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gated", help="synthesized netlist of the gated copy")
    parser.add_argument("delivered", help="synthesized netlist of the delivered design")
    parser.add_argument("output")
    arguments = parser.parse_args()

    gated = read_netlist(arguments.gated)
    delivered = read_netlist(arguments.delivered)
    gated_drivers = drivers_of(gated)
    faults = []

    # Delivered design: every macro clock pin on the clock port
    delivered_macros = sorted(name for name, (master, _) in delivered.items() if master in MACROS)
    for name in delivered_macros:
        clock = delivered[name][1].get("clk")
        if clock != "clk":
            faults.append(f"delivered {name}: clock pin on {clock}, not on the port clk")

    # Gated design: one gate per macro, enabled by its chip enable
    gated_macros = sorted(name for name, (master, _) in gated.items() if master in MACROS)
    if gated_macros != delivered_macros:
        faults.append("the two netlists have different macros")
    loads = {}
    for name, (master, pins) in gated.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    rows = []
    for name in gated_macros:
        master, pins = gated[name]
        clock_net = pins.get("clk")
        driver = gated_drivers.get(clock_net)
        if driver is None or not driver[1].startswith("ICG") or driver[2] != "GCLK":
            faults.append(f"gated {name}: clock pin on {clock_net}, not driven by a clock gate")
            continue
        gate, gate_master, _ = driver
        gate_pins = gated[gate][1]
        if len(loads[clock_net]) != 2:
            faults.append(f"gated {name}: gate output {clock_net} has other loads")
        if gate_pins.get("CLK") != "clk":
            faults.append(f"gated {name}: gate {gate} is clocked from {gate_pins.get('CLK')}, not the port clk")
        if gate_pins.get("ENA") != pins.get("ce_in"):
            faults.append(f"gated {name}: gate enable {gate_pins.get('ENA')} is not the chip enable "
                          f"{pins.get('ce_in')}")
        test = gate_pins.get("SE")
        tie = gated_drivers.get(test)
        if test not in ("1'b0", "1'h0") and (tie is None or not tie[1].startswith("TIELO")):
            faults.append(f"gated {name}: gate test enable {test} is not tied low")
        rows.append((gate, name, gate_master))

    # Every other clock gate of the gated netlist clocks registers only
    for name, (master, pins) in gated.items():
        if master.startswith("ICG") and name not in [row[0] for row in rows]:
            for load, pin in loads.get(pins.get("GCLK"), []):
                if gated[load][0] in MACROS:
                    faults.append(f"gate {name} clocks macro {load} beside its own gate")

    if faults:
        print("\n".join(faults))
        sys.exit(f"{len(faults)} faults in the SRAM clock gates")
    if len(rows) != len(delivered_macros):
        sys.exit(f"{len(rows)} SRAM clock gates for {len(delivered_macros)} macros")

    with open(arguments.output, "w") as out:
        for gate, macro, master in rows:
            out.write(f"gate {gate} {macro} {master}\n")
    print(f"{len(rows)} SRAM clock gates: each clocks one macro from clk, enabled by the macro's chip enable, "
          f"test enable tied low")


if __name__ == "__main__":
    main()
