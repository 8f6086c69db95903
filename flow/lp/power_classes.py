#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_classes.py
# Power by class from sign-off's power check
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

MACROS = ("fakeram_256x64", "fakeram_256x128")


def clock_pin_energy_pj(library):
    text = open(library).read()
    match = re.search(r"pin\(\s*clk\s*\)\s*\{.*?rise_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([0-9.]+)", text, re.S)
    if not match:
        sys.exit(f"{library}: no clock pin energy")
    return float(match.group(1))


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    # The lines after the table apply it to pins and ports.
    for line in open(path):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.strip())
        if not match:
            sys.exit(f"{path}: unread line {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity


def classes(folder, energies):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"{folder}: no figure {key}")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    macros = []
    for line in open(os.path.join(folder, "power", "instances.tsv")):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] in MACROS:
            macros.append((fields[0], fields[1], float(fields[4])))
    if len(macros) != 11:
        sys.exit(f"{folder}: {len(macros)} macros in the instance table")

    clock_pins = 0.0
    pulses = {}
    for name, master, _ in macros:
        key = f"{name}.clk"
        if key not in activity:
            sys.exit(f"{folder}: no activity on {key}")
        clock_pins += activity[key] * energies[master] * 1e-12 * 1e3
        pulses[name] = activity[key] * figures["workload_ns"] * 1e-9 / 2
    macro_leakage = sum(leakage for _, _, leakage in macros) * 1e3

    row = {
        "total": figures["power_mw"],
        "sram_clock_pins": clock_pins,
        "sram_rest": figures["macro_power_mw"] - clock_pins,
        "clock_tree": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "leakage": figures["leakage_power_mw"],
        "cell_leakage": figures["leakage_power_mw"] - macro_leakage,
        "workload_ns": figures["workload_ns"],
    }
    return row, pulses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with the power check")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    libraries = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                       "platforms/asap7/lib/NLDM/fakeram_256x*.lib"))
    energies = {os.path.basename(path)[:-4]: clock_pin_energy_pj(path) for path in libraries}
    for master in MACROS:
        if master not in energies:
            sys.exit(f"no Liberty of {master}")

    results = []
    for run in arguments.runs:
        label, folder = run.split("=", 1)
        results.append((label, *classes(folder, energies)))

    keys = ["total", "sram_clock_pins", "sram_rest", "clock_tree", "registers", "combinational", "leakage",
            "cell_leakage", "workload_ns"]
    with open(arguments.output, "w") as out:
        out.write("\t".join(["class"] + [label for label, _, _ in results]) + "\n")
        for key in keys:
            out.write("\t".join([key] + [f"{row[key]:.3f}" for _, row, _ in results]) + "\n")
        out.write("\n" + "\t".join(["macro_clock_pulses"] + [label for label, _, _ in results]) + "\n")
        for name in sorted(results[0][2]):
            out.write("\t".join([name] + [f"{pulses[name]:.0f}" for _, _, pulses in results]) + "\n")
    print(open(arguments.output).read())


if __name__ == "__main__":
    main()
