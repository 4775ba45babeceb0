#!/usr/bin/env python3
"""Size and pins of a block's abstract, held against those of the release that it must keep."""

import argparse
import os
import re
import sys


def read_abstract(path):
    if not os.path.isfile(path):
        sys.exit(f"abstract check: FAIL, {path} is missing")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"abstract check: FAIL, {path} gives no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        pins[name] = lines
    if not pins:
        sys.exit(f"abstract check: FAIL, {path} has no PIN")
    return (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract of the release that it must keep")
    options = parser.parse_args()

    size, pins = read_abstract(options.lef)
    reference_size, reference_pins = read_abstract(options.reference)
    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} differs from {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} is not in the reference")
        elif pins[name] != reference_pins[name]:
            faults.append(f"pin {name} differs in direction, use or shapes")
    for fault in faults[:20]:
        print(f"abstract check: {fault}")
    if faults:
        print(f"abstract check: FAIL, {len(faults)} differences from {options.reference}")
        sys.exit(1)
    print(f"abstract check: PASS, size {size[0]} x {size[1]} and {len(pins)} pins as in {options.reference}")


if __name__ == "__main__":
    main()
