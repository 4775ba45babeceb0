#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

KIT_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def modules_in(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def read_design(source):
    with open(os.path.join(source, "design.json")) as handle:
        return json.load(handle)


# the design's and the bench's macros, as simulator options
def defines(design):
    options = []
    for entries in (design.get("defines"), design["bench"].get("defines")):
        if isinstance(entries, dict):
            options += [f"+define+{name}={value}" for name, value in entries.items()]
        elif entries:
            options += [f"+define+{entry}" for entry in entries]
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=".", help="folder of the design.json read")
    parser.add_argument("--design", default="", help="a design.json elsewhere than in --source")
    parser.add_argument("--extra", action="append", default=[], help="a file added after the bench")
    parser.add_argument("--replace", action="append", default=[],
                        help="a file whose modules take the place of the RTL files that define them")
    options = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("design files: PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")

    with open(options.design or os.path.join(options.source, "design.json")) as handle:
        design = json.load(handle)
    files = list(design["files"])

    # each replacement must stand for at least one RTL file
    for replacement in options.replace:
        replaced = modules_in(replacement)
        matches = [path for path in files if modules_in(path) & replaced]
        if not matches:
            sys.exit(f"design files: {replacement} defines no module of the RTL")
        files = [replacement if path == matches[0] else path for path in files if path not in matches[1:]]

    files += design["bench"]["files"] + options.extra
    files += [os.path.join(kit, model) for model in KIT_MODELS]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"design files: {path} is missing")
    for line in defines(design) + files:
        print(line)


if __name__ == "__main__":
    main()
