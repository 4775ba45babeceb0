#!/usr/bin/env python3
"""Copy of a netlist with one flip-flop's D input tied low, as a damaged input for a netlist run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="register name as in the RTL, such as u_boxer.count[0]")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # the instance is the escaped register name with synthesis's suffix, up to the end of its port list
    pattern = re.compile(r"(\n\s*\w+\s+\\" + re.escape(options.flop) + r"(?:\$\S*)?\s+\()(.*?)(\);)", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"hold flop: {len(found)} instances of {options.flop} in {options.netlist}")
    ports = found[0][1]
    damaged, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", ports)
    if count != 1:
        sys.exit(f"hold flop: {options.flop} has {count} D pins")
    text = text.replace(found[0][0] + ports + found[0][2], found[0][0] + damaged + found[0][2])
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"hold flop: {options.flop} has its D tied low in {options.out}")


if __name__ == "__main__":
    main()
