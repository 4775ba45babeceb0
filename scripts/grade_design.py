#!/usr/bin/env python3
"""A speed grade's design description against the block's: equal but for the clk_core period and target."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", required=True, help="the grade's design description")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's clk_core period")
    options = parser.parse_args()

    with open(options.base) as handle:
        expected = json.load(handle)
    with open(options.grade) as handle:
        grade = json.load(handle)

    clocks = [clock for clock in expected["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"grade design: FAIL, {options.base} has {len(clocks)} clk_core entries")
    clocks[0]["period_ns"] = options.period_ns
    clocks[0]["target_ns"] = options.period_ns

    faults = [key for key in sorted(set(expected) | set(grade)) if expected.get(key) != grade.get(key)]
    if faults:
        sys.exit(f"grade design: FAIL, {options.grade} differs from {options.base} at clk_core "
                 f"{options.period_ns} ns in: {', '.join(faults)}")
    print(f"grade design: PASS, {options.grade} is {options.base} with clk_core at {options.period_ns} ns")


if __name__ == "__main__":
    main()
