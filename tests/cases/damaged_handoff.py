#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
design = "arendal_ogc"


def replace(text, pattern, new, flags=0):
    changed, count = re.subn(pattern, new, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"damaged_handoff: no match for {pattern}")
    return changed


# abstract: the die a row higher, a box pin up one layer, the ready pin moved to the east edge
lef = (source / f"{design}.lef").read_text()
lef = replace(lef, r"SIZE 2746\.08 BY 1829\.52 ;", "SIZE 2746.08 BY 1833.30 ;")
lef = replace(lef, r"(PIN m_box_tlast\n(?:.*\n)*?\s*LAYER )Metal3", r"\g<1>Metal4")
lef = replace(lef, r"(PIN s_pt_tready\n(?:.*\n)*?\s*RECT\s+)\S+ (\S+) \S+ (\S+) ;", r"\g<1>2745.36 \2 2746.08 \3 ;")
(target / f"{design}.lef").write_text(lef)

# typical view: the fe reset lost, the fe clock no longer a clock, the point ready turned around
typical = (source / f"{design}.typ_1p20V_25C.lib").read_text()
typical = replace(typical, r'\n    pin\("rst_fe_n"\) \{\n.*?\n    \}', "", re.S)
typical = replace(typical, r'(pin\("clk_fe"\) \{\n\s*direction : input;\n)\s*clock : true;\n', r"\1")
typical = replace(typical, r'(pin\("s_pt_tready"\) \{\n\s*direction : )output', r"\1input")
(target / f"{design}.typ_1p20V_25C.lib").write_text(typical)

# fast view written in a session that also held the slow corner
slow = (source / f"{design}.slow_1p08V_125C.lib").read_text()
(target / f"{design}.slow_1p08V_125C.lib").write_text(slow)
(target / f"{design}.fast_1p32V_m40C.lib").write_text(slow.replace("slow_1p08V_125C", "fast_1p32V_m40C"))

# shift constraints that still lean on the sign-off helper, and func constraints without the point
# stream's hold to the neighbour's tree
for mode in ("func", "capture", "shift"):
    text = (source / f"{design}.{mode}.sdc").read_text()
    if mode == "shift":
        text = "source /opt/signoff/sdc.tcl\n" + text
    if mode == "func":
        text = "\n".join(line for line in text.splitlines()
                         if not ("clk_fe_neighbour" in line and "{s_pt_tvalid}" in line)) + "\n"
    (target / f"{design}.{mode}.sdc").write_text(text)

# the 125 MHz grade's constraints written at the 115 MHz period, and its capture constraints without the
# box stream's neighbour clock
for mode in ("func", "capture", "shift"):
    text = (source / f"{design}_125.{mode}.sdc").read_text()
    if mode == "func":
        text = replace(text, r"(create_clock -name clk_core -period )8\.0*\b", r"\g<1>8.6950")
    if mode == "capture":
        text = "\n".join(line for line in text.splitlines() if "clk_core_neighbour" not in line) + "\n"
    (target / f"{design}_125.{mode}.sdc").write_text(text)
