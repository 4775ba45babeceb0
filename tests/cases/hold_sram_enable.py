#!/usr/bin/env python3

import re
import sys

# a copy of a layout's netlist in which one macro's A_MEN is tied high
source, target = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_moments.u_slice1.u_macro"

with open(source) as handle:
    text = handle.read()
start = text.find(f"\\{instance} ")
if start < 0:
    sys.exit(f"hold_sram_enable: no instance {instance} in {source}")
end = text.index(";", start)
cell, count = re.subn(r"\.A_MEN\([^)]*\)", ".A_MEN(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"hold_sram_enable: {count} A_MEN pins on {instance}")
with open(target, "w") as handle:
    handle.write(text[:start] + cell + text[end:])
print(f"hold_sram_enable: A_MEN of {instance} tied high in {target}")
