#!/usr/bin/env python3
"""Copy an SDF with extra delay on the cell that drives one output port."""

import argparse
import re
import sys

DRIVER = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
OUTPUT_PIN = re.compile(r"\.(X|Y|Q|Q_N)\(([^()]*)\)")
IOPATH = re.compile(r"^(\s*\(IOPATH \S+ \S+ )(.*)(\)\s*)$")
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def driver_of(netlist, port):
    drivers = []
    statement = []
    with open(netlist) as handle:
        for line in handle:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(part.strip() for part in statement)
            statement = []
            match = DRIVER.match(text)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            for _, net in OUTPUT_PIN.findall(text):
                if net.strip() == port:
                    drivers.append(match.group(2))
    if len(drivers) != 1:
        raise SystemExit(f"sdf late output: {len(drivers)} cells drive {port} in {netlist}, one expected")
    return drivers[0]


def later(triple, extra):
    values = []
    for value in triple.groups():
        values.append(f"{float(value) + extra:.4f}" if value else "")
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    instance = driver_of(options.netlist, options.port)
    with open(options.sdf) as handle:
        lines = handle.readlines()

    # every delay arc of that one instance, rise and fall alike
    changed = 0
    inside = False
    for number, line in enumerate(lines):
        if line.strip().startswith("(INSTANCE"):
            inside = line.strip() == f"(INSTANCE {instance})"
            continue
        match = IOPATH.match(line) if inside else None
        if match:
            body = TRIPLE.sub(lambda triple: later(triple, options.add_ns), match.group(2))
            lines[number] = match.group(1) + body + match.group(3)
            changed += 1
    if changed == 0:
        raise SystemExit(f"sdf late output: no delay arc of {instance} in {options.sdf}")

    with open(options.out, "w") as handle:
        handle.writelines(lines)
    print(f"sdf late output: {options.port} driven by {instance}, {changed} arcs {options.add_ns:+.3f} ns, {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
