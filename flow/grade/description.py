#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# description.py
# Design description of the 1597.44 MHz grade
# ------------------------------------------------------------------------------

import argparse
import json
import re
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delivered", help="design description of the delivered design")
    parser.add_argument("limits", help="the grade's limits")
    parser.add_argument("sdc", help="the grade's functional constraints")
    parser.add_argument("output")
    arguments = parser.parse_args()

    limits = tomllib.load(open(arguments.limits, "rb"))
    periods = [clock["period_ns"] for clock in limits["timing"]["clock"]
               if clock["name"] == "clk" and "func" in clock["modes"]]
    if len(periods) != 1:
        raise SystemExit(f"{arguments.limits} gives {len(periods)} functional periods of clk")
    period_ns = periods[0]

    # The constraints must carry the limits' period, or the bench and the
    # power workload would run at another clock than the one timed.
    text = open(arguments.sdc).read()
    found = re.findall(r"^set core_period\s+([0-9.]+)\s*$", text, re.MULTILINE)
    if len(found) != 1 or abs(float(found[0]) - period_ns * 1000.0) > 1e-6:
        raise SystemExit(f"{arguments.sdc} sets core_period {found}, the limits {period_ns * 1000.0} ps")

    design = json.load(open(arguments.delivered))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{arguments.delivered} lists clk {len(clocks)} times")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"clk at {period_ns} ns in {arguments.output}")


if __name__ == "__main__":
    main()
