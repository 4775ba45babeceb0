#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "capture", "shift"]
CLOCKS = ["clk_core", "clk_fe"]
NEIGHBOURS = [("clk_fe_neighbour", "s_pt_tvalid"), ("clk_core_neighbour", "m_box_tready")]
# sign-off level and clk_core period of each speed grade; shift runs at the tester period in both
GRADES = [("arendal_ogc", 8.695), ("arendal_ogc_125", 8.0)]
SHIFT_PERIOD = 40.0
TOLERANCE = 0.001


def side(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(x0) < TOLERANCE:
        sides.append("west")
    if abs(x1 - width) < TOLERANCE:
        sides.append("east")
    if abs(y0) < TOLERANCE:
        sides.append("south")
    if abs(y1 - height) < TOLERANCE:
        sides.append("north")
    return "/".join(sides) or "inside"


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\S+)", entry).group(1)
        shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if not shape or not place:
            raise ValueError(f"DEF pin {name.group(1)} has no shape or placement")
        if place.group(3) != "N":
            raise ValueError(f"DEF pin {name.group(1)} is placed {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        dx0, dy0, dx1, dy1 = (int(value) for value in shape.groups()[1:])
        rect = ((x + dx0) / units, (y + dy0) / units, (x + dx1) / units, (y + dy1) / units)
        pins[name.group(1)] = {"direction": direction, "use": use, "layer": shape.group(1), "rect": rect}
    return die, pins


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise ValueError("LEF has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            raise ValueError(f"LEF pin {match.group(1)} has {len(shapes)} shapes, this check reads one")
        layer, *rect = shapes[0]
        pins[match.group(1)] = {
            "direction": re.search(r"DIRECTION (\S+) ;", body).group(1),
            "use": re.search(r"USE (\S+) ;", body).group(1),
            "layer": layer,
            "rect": tuple(float(value) for value in rect),
        }
    return (float(size.group(1)), float(size.group(2))), pins


def read_liberty(path):
    lines = path.read_text().splitlines()
    pins = {}
    clock_to_output = {}
    current = None
    arc = None
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            current = found.group(1)
            pins[current] = {"direction": None, "clock": False}
            arc = None
            continue
        if re.match(r'\s*bus\("', line):
            current = None
            continue
        if current is None:
            continue
        found = re.match(r"\s*direction : (\w+);", line)
        if found:
            pins[current]["direction"] = found.group(1)
        if re.match(r"\s*clock : true;", line):
            pins[current]["clock"] = True
        if re.match(r"\s*timing\(\) \{", line):
            arc = {"related": None, "type": None, "early": False}
        if arc is None:
            continue
        found = re.match(r'\s*related_pin : "([^"]+)";', line)
        if found:
            arc["related"] = found.group(1)
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            arc["type"] = found.group(1)
        if re.match(r"\s*sdf_cond :", line):
            arc["early"] = True
        if re.match(r"\s*cell_rise\(", line) and arc["type"] == "rising_edge" and not arc["early"]:
            values = re.search(r'values\("([^"]+)"', lines[number + 1])
            if not values:
                raise ValueError(f"{path.name}: unread cell_rise of {current} at line {number + 2}")
            first = float(values.group(1).split(",")[0])
            key = (current, arc["related"])
            clock_to_output[key] = min(first, clock_to_output.get(key, first))
    return pins, clock_to_output


def check(views, layout_def):
    faults = []
    design = "arendal_ogc"

    die, def_pins = read_def(layout_def)
    width, height = die[2] - die[0], die[3] - die[1]
    size, lef_pins = read_lef(views / f"{design}.lef")
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        faults.append(f"LEF size {size[0]} x {size[1]} differs from the die {width} x {height}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"LEF lacks pin {name}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"LEF pin {name} is no port of the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, abstract = def_pins[name], lef_pins[name]
        for field in ("direction", "use", "layer"):
            if layout[field] != abstract[field]:
                faults.append(f"LEF pin {name}: {field} {abstract[field]}, layout {layout[field]}")
        layout_side = side(layout["rect"], width, height)
        abstract_side = side(abstract["rect"], size[0], size[1])
        if layout_side != abstract_side:
            faults.append(f"LEF pin {name} is on the {abstract_side} edge, layout on the {layout_side}")
        elif any(abs(a - b) > TOLERANCE for a, b in zip(layout["rect"], abstract["rect"])):
            faults.append(f"LEF pin {name} at {abstract['rect']}, layout at {layout['rect']}")
    print(f"handoff check: LEF {size[0]} x {size[1]} um, {len(lef_pins)} pins against {len(def_pins)} in the layout")

    ports = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    clock_to_output = {}
    for corner in CORNERS:
        liberty_pins, clock_to_output[corner] = read_liberty(views / f"{design}.{corner}.lib")
        for name in sorted(set(ports) - set(liberty_pins)):
            faults.append(f"{corner} Liberty lacks port {name}")
        for name in sorted(set(liberty_pins) - set(ports)):
            faults.append(f"{corner} Liberty pin {name} is no port of the layout")
        for name in sorted(set(ports) & set(liberty_pins)):
            if liberty_pins[name]["direction"] != ports[name]:
                faults.append(f"{corner} Liberty pin {name} is {liberty_pins[name]['direction']}, layout {ports[name]}")
        for clock in CLOCKS:
            if not liberty_pins.get(clock, {}).get("clock"):
                faults.append(f"{corner} Liberty has no clock pin {clock}")
        if not clock_to_output[corner]:
            faults.append(f"{corner} Liberty has no clock-to-output arc")
        print(f"handoff check: {corner} Liberty, {len(liberty_pins)} pins, {len(clock_to_output[corner])} clock-to-output arcs")

    # a view written with several corners loaded carries the slow clock-to-output
    for faster, slower in zip(CORNERS[::-1], CORNERS[::-1][1:]):
        shared = set(clock_to_output[faster]) & set(clock_to_output[slower])
        if not shared:
            faults.append(f"no clock-to-output arc common to {faster} and {slower}")
        for key in sorted(shared):
            if clock_to_output[faster][key] >= clock_to_output[slower][key]:
                faults.append(
                    f"clock-to-output {key[1]} to {key[0]} is {clock_to_output[faster][key]:.3f} ns at {faster}, "
                    f"not below {clock_to_output[slower][key]:.3f} ns at {slower}")
    worst = {corner: max(clock_to_output[corner].values(), default=0.0) for corner in CORNERS}
    print("handoff check: slowest clock-to-output at the least load " + ", ".join(f"{worst[c]:.3f} ns at {c}" for c in CORNERS))

    # each speed grade's constraints, named after its sign-off level
    for level, period in GRADES:
        for mode in MODES:
            text = (views / f"{level}.{mode}.sdc").read_text()
            for line in text.splitlines():
                if re.match(r"\s*source\b", line) or "at_mean_arrival" in line:
                    faults.append(f"{level} {mode} SDC depends on a helper: {line.strip()}")
            for clock in CLOCKS:
                if not re.search(rf"create_clock -name {clock} .*get_ports \{{{clock}\}}", text):
                    faults.append(f"{level} {mode} SDC does not create {clock} on its port")
            if not re.search(r"set_(input|output)_delay", text):
                faults.append(f"{level} {mode} SDC has no port budget")
            # port hold against the neighbours' trees in the mission modes
            if mode != "shift":
                for clock, port in NEIGHBOURS:
                    if not re.search(rf"create_clock -name {clock}\b", text):
                        faults.append(f"{level} {mode} SDC lacks the virtual clock {clock}")
                    elif not re.search(rf"-clock \[get_clocks \{{{clock}\}}\].*-min -add_delay \[get_ports \{{{re.escape(port)}\}}\]", text):
                        faults.append(f"{level} {mode} SDC holds {port} to no minimum delay on {clock}")
            found = re.search(r"create_clock -name clk_core -period ([0-9.]+)", text)
            wanted = SHIFT_PERIOD if mode == "shift" else period
            if found and abs(float(found.group(1)) - wanted) > 1e-6:
                faults.append(f"{level} {mode} SDC has clk_core at {found.group(1)} ns, not {wanted}")

    for fault in faults:
        print(f"handoff check: {fault}")
    print(f"handoff check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=Path("build/handoff"))
    parser.add_argument("--def", dest="layout_def", type=Path, default=Path("build/flow/10_final.def"))
    arguments = parser.parse_args()
    try:
        return check(arguments.views, arguments.layout_def)
    except (OSError, ValueError, AttributeError) as error:
        print(f"handoff check: FAIL, cannot read the views: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
