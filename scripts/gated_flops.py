#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pin = None
        self.is_flop = False
        self.is_clock_gate = False


def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth + 1
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth + 1
            if cell:
                if re.match(r"ff\s*\(", text):
                    cell.is_flop = True
                match = re.match(r"clocked_on\s*:\s*\"?([^\";]+)\"?", text)
                if match:
                    cell.clock_pin = match.group(1).strip()
                if text.startswith("clock_gating_integrated_cell"):
                    cell.is_clock_gate = True
                if pin and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                    if match:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]+)\"", text)
                    if match:
                        cell.functions[pin] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None


def is_buffer_or_inverter(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[()]", "", cell.functions.get(outputs[0], ""))
    if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0]
    return None


def is_tie(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    return not inputs and bool(outputs) and all(cell.functions.get(pin) in ("0", "1") for pin in outputs)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "").strip()


def read_verilog(path, cells):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"//[^\n]*", "", source)
    instances = {}
    aliases = {}
    for match in re.finditer(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", source):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(source):
        cell_name = match.group(1)
        if cell_name in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^(){}]|\{[^}]*\})*?)\s*\)\s*(?=,|$)",
                                   match.group(3), re.S):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        instances[net_name(match.group(2))] = (cell_name, pins)
    return instances, aliases


def read_def(path, cells):
    instances = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS|PINS)\s+\d+", text):
                section = text.split()[0]
                statement = ""
                continue
            if text.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                instances[net_name(words[1])] = (words[2], {})
            else:
                net = net_name(words[1])
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
                    if instance == "PIN":
                        continue
                    entry = instances.get(net_name(instance))
                    if entry:
                        entry[1][pin] = net
    return instances, {}


def read_hierarchy(design_path):
    with open(design_path) as handle:
        files = json.load(handle)["files"]
    sources = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            sources[match.group(1)] = match.group(2)
    children = {}
    for module, body in sources.items():
        children[module] = {}
        pattern = r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, body, re.M | re.S):
            if match.group(1) in sources:
                children[module][match.group(2)] = match.group(1)
    return children


def module_of(scope, top, children):
    module = top
    for part in scope.split(".") if scope else []:
        name = re.sub(r"\[\d+\]$", "", part)
        if name in children.get(module, {}):
            module = children[module][name]
        elif not name.startswith("g_"):
            return "module not in the RTL"
    return module


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a Verilog netlist or a DEF")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--gate", action="append", default=None, help="clock gate cell, GCLK its output")
    parser.add_argument("--min-share", type=float, default=90.0)
    parser.add_argument("--top", default="arendal_ogc")
    parser.add_argument("--design", default="design.json", help="names the RTL files, for module names")
    options = parser.parse_args()
    gate_cells = options.gate or ["sg13g2_slgcp_1", "sg13g2_lgcp_1"]

    cells = {}
    for path in options.lib:
        read_liberty(path, cells)
    for name in gate_cells:
        if name not in cells or not cells[name].is_clock_gate:
            sys.exit(f"gated flops: {name} is no clock gate of the Liberty given")

    if options.netlist.endswith(".def"):
        instances, aliases = read_def(options.netlist, cells)
    else:
        instances, aliases = read_verilog(options.netlist, cells)

    unknown = sorted({cell_name for cell_name, _ in instances.values() if cell_name not in cells})
    if unknown:
        sys.exit(f"gated flops: no Liberty for {', '.join(unknown)}")

    # one driver per net
    drivers = {}
    for instance, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if cell.directions.get(pin) == "output":
                drivers[net] = (instance, cell_name, pin)

    # A spare flop keeps its clock pin on a tie until a metal change connects it. Once its clock pin
    # is on any other net it is counted like every other flop.
    def tied(net):
        if net is None or re.fullmatch(r"\d*'[bh][01]", net):
            return True
        driver = drivers.get(aliases.get(net, net))
        return driver is not None and is_tie(cells[driver[1]])

    flops = {}
    spares = used_spares = 0
    for name, entry in instances.items():
        cell = cells[entry[0]]
        if not cell.is_flop:
            continue
        if name.startswith(SPARE_PREFIX):
            if tied(entry[1].get(cell.clock_pin)):
                spares += 1
                continue
            used_spares += 1
        flops[name] = entry
    if not flops:
        sys.exit(f"gated flops: no flip-flop found in {options.netlist}")
    print(f"gated flops: {spares} spare flip-flops left out of the count")
    if used_spares:
        print(f"gated flops: {used_spares} spare flip-flops in use, counted with the others")

    gated = 0
    ungated = defaultdict(list)
    sources = defaultdict(int)
    for name, (cell_name, pins) in sorted(flops.items()):
        clock_pin = cells[cell_name].clock_pin
        net = pins.get(clock_pin)
        source = "an unconnected clock pin"
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            net = aliases.get(net, net)
            driver = drivers.get(net)
            if driver is None:
                source = f"net {net}"
                break
            instance, driver_cell, pin = driver
            if driver_cell in gate_cells and pin == "GCLK":
                source = None
                break
            passthrough = is_buffer_or_inverter(cells[driver_cell])
            if passthrough is None:
                source = f"{driver_cell} {instance}"
                break
            net = instances[instance][1].get(passthrough[0])
        if source is None:
            gated += 1
        else:
            register = register_name(name)
            scope, _, leaf = register.rpartition(".")
            ungated[scope].append(leaf)
            sources[source] += 1

    total = len(flops)
    share = 100.0 * gated / total
    print(f"gated flops: {total} flip-flops, {gated} gated, {total - gated} ungated, share {share:.2f}%")
    children = read_hierarchy(options.design)
    by_module = defaultdict(int)
    print("ungated flip-flops by instance:")
    for scope in sorted(ungated):
        module = module_of(scope, options.top, children)
        by_module[module] += len(ungated[scope])
        bits = defaultdict(int)
        for leaf in ungated[scope]:
            bits[re.sub(r"\[\d+\]$", "", leaf)] += 1
        listed = ", ".join(f"{base}[{count}]" if count > 1 else base for base, count in sorted(bits.items()))
        print(f"  {scope or options.top} ({module}, {len(ungated[scope])}): {listed}")
    print("ungated flip-flops by module:")
    for module, count in sorted(by_module.items()):
        print(f"  {count:6d}  {module}")
    print("clock sources of the ungated flip-flops:")
    for source, count in sorted(sources.items(), key=lambda item: -item[1]):
        print(f"  {count:6d}  {source}")

    if share < options.min_share:
        print(f"gated flops: FAIL, share {share:.2f}% is under {options.min_share:.0f}%")
        return 1
    print(f"gated flops: share {share:.2f}% meets {options.min_share:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
