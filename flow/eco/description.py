#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# description.py
# Design description of the patched copy
# ------------------------------------------------------------------------------

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder of the patched copy, from the project's root")
    parser.add_argument("output")
    arguments = parser.parse_args()

    source = arguments.source.rstrip("/")
    design = json.load(open(f"{source}/design.json"))

    def moved(path):
        return f"{source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])

    # The bench reads its cases from the copy, by a plusarg of its own.
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(arguments.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
