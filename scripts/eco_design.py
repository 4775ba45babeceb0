#!/usr/bin/env python3

import argparse
import json
import os
import sys

COPIED = ("rtl", "tb", "model", "tests", "design.json")


def main():
    parser = argparse.ArgumentParser(description="point a patched copy's design.json at the copy")
    parser.add_argument("--source", required=True, help="the copy's final folder, as make names it")
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    options = parser.parse_args()

    # paths are relative to the project root, which make runs from
    source = os.path.relpath(os.path.abspath(options.source), os.getcwd())
    staged = os.path.dirname(os.path.abspath(options.design))
    with open(options.design) as handle:
        design = json.load(handle)

    missing = []

    def moved(path):
        if path.split("/")[0] not in COPIED:
            return path
        if not os.path.exists(os.path.join(staged, path)):
            missing.append(path)
        return f"{source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    if design.get("verilog"):
        design["verilog"] = [moved(path) for path in design["verilog"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]

    # the bench reads its cases from the run's folder unless told otherwise
    cases = moved("tests/cases")
    defines = bench.get("defines") or {}
    defines["CASE_DIR"] = cases + "/"
    bench["defines"] = defines

    if missing:
        sys.exit("eco design: not in the copy: " + ", ".join(missing))
    with open(options.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {options.design} points at {source}")


if __name__ == "__main__":
    main()
