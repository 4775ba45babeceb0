#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

from design_files import read_design
from power_ratios import NUMBER, CheckError, need_file, need_tool, parse_power, read_saif_pins, run_logged

WINDOWS = ["workload", "idle", "binning"]
UNITS = (["ingress", "ingress fifo", "binner"] + [f"slice {bank}" for bank in range(8)]
         + ["labeler", "moments", "boxer", "top", "top clock trunk", "spare"])
KINDS = ["clock buffers", "root delay cells", "clock gates", "flop clock pins", "flop data",
         "sram-interface registers", "logic", "buffers", "delay cells"]
SHORT = ["tree", "root", "gates", "ff clk", "ff data", "sram if", "logic", "bufs", "dly"]
CELL_KINDS = ["clock buffer", "root delay cell", "clock gate", "flop", "flop", "sram-interface register",
              "logic", "buffer", "delay cell"]
TREE, ROOT, GATE, FLOP_CLOCK, FLOP_DATA, INTERFACE, LOGIC, BUFFER, DELAY = range(len(KINDS))
ACTIVITIES = ["zero-delay", "timed"]
STAGES = {"6_place": "placed", "7_cts": "clock tree", "8_route": "routed", "10_final": "routed"}

# Names the layout's repair gives the buffers it inserts. An inverter with one of them is half of an
# inverting buffer pair, where the synthesized inverters keep their _N_ names.
REPAIR_BUFFER = re.compile(r"(rebuffer|split|wire|fanout|hold|load_slew|max_cap|max_length|input|output)\d+$"
                           r"|eco_port_buffer|scan_in_buffer")
SCAN = len(UNITS)
TOLERANCE_PCT = 0.1
REPORT_HEADER = [re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total$"),
                 re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$"),
                 re.compile(r"^-+$")]
REPORT_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$")


def clean(name):
    return name.replace("\\", "")


def named_unit(name):
    if name.startswith("spare_"):
        return None
    if name.startswith("u_ingress.g_entry["):
        return "ingress fifo"
    match = re.match(r"u_binner\.u_bank(\d)\.", name)
    if match:
        return f"slice {match.group(1)}"
    for unit in ("ingress", "binner", "labeler", "moments", "boxer"):
        if name.startswith(f"u_{unit}."):
            return unit
    return None


def stem(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"(u_bank|u_slice)\d+", r"\1*", name)


def bits(mask):
    return [index for index in range(len(UNITS)) if mask >> index & 1]


# layout

class Layout:
    def __init__(self, path, clocks):
        self.master = {}
        self.block = set()
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.clock_pin = {}
        self.raw = {}
        instance = None
        with open(need_file(path, "connectivity")) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I" and len(fields) == 4:
                    instance = clean(fields[1])
                    self.master[instance] = fields[2]
                    self.raw[instance] = fields[1]
                    if fields[3] == "block":
                        self.block.add(instance)
                elif fields[0] == "P" and len(fields) == 4 and instance:
                    pin, direction, net = fields[1], fields[2], clean(fields[3])
                    self.pins[instance].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                elif fields[0] == "B" and len(fields) == 4:
                    port, direction, net = clean(fields[1]), fields[2], clean(fields[3])
                    self.ports[port] = net
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                    else:
                        self.loads[net].append(("", port))
                elif fields[0] == "C" and len(fields) == 2:
                    instance_name, _, pin = clean(fields[1]).rpartition("/")
                    self.clock_pin[instance_name] = pin
                else:
                    raise CheckError(f"unparsed connectivity line: {line.strip()}")
        self.flops = set(self.clock_pin) - self.block
        if not self.flops or not self.master:
            raise CheckError(f"no cells or no registers in {path}")
        missing = self.flops - set(self.master)
        if missing:
            raise CheckError(f"registers without cells in the connectivity: {sorted(missing)[:3]}")
        self.gates = {name for name, master in self.master.items() if re.match(r"sg13g2_s?lgcp", master)}
        self.find_spares()
        self.trace_clocks(clocks)
        self.assign_units()

    def outputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "OUTPUT"]

    def inputs(self, instance):
        return [(pin, net) for pin, direction, net in self.pins[instance] if direction != "OUTPUT"]

    def pin_net(self, instance, wanted):
        for pin, _, net in self.pins[instance]:
            if pin == wanted:
                return net
        raise CheckError(f"{instance} has no pin {wanted}")

    # unused spares stay logic, whatever their master
    def cell_kind(self, name):
        if name in self.root_delay:
            return ROOT
        if name in self.gates:
            return GATE
        if name in self.tree_parent:
            return TREE
        master = self.master[name]
        if name in self.spares:
            return LOGIC
        if master.startswith("sg13g2_dlygate"):
            return DELAY
        if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_") and REPAIR_BUFFER.match(name):
            return BUFFER
        return LOGIC

    # A spare cell is in use once a metal change has connected it: a flop whose clock pin is off its
    # tie, a gate with an input off a tie or a loaded output, a tie that feeds a cell in use. Spares
    # in use count as the logic they joined; the others stay in the spare row.
    def find_spares(self):
        ties = {name for name, master in self.master.items() if master.startswith("sg13g2_tie")}
        tie_nets = {net for name in ties for net in self.outputs(name)}
        spares = {name for name in self.master if name.startswith("spare_")}
        self.spares = set()
        for name in spares - ties:
            if name in self.clock_pin:
                net = next((net for pin, _, net in self.pins[name] if pin == self.clock_pin[name]), None)
                unused = net is None or net in tie_nets
            else:
                unused = all(net in tie_nets for _, net in self.inputs(name)) and \
                    not any(self.loads[net] for net in self.outputs(name))
            if unused:
                self.spares.add(name)
        for name in spares & ties:
            if all(load in self.spares for net in self.outputs(name) for load, _ in self.loads[net]):
                self.spares.add(name)

    # clock network from each clock port through buffers, inverters, delay cells and gates
    def trace_clocks(self, clocks):
        self.tree_parent = {}
        self.tree_children = defaultdict(list)
        self.tree_sinks = defaultdict(list)
        self.domain = {}
        self.flop_parent = {}
        for clock in clocks:
            if clock not in self.ports:
                raise CheckError(f"clock port {clock} is not in the layout")
            queue = [(self.ports[clock], None)]
            while queue:
                net, parent = queue.pop()
                for instance, pin in self.loads[net]:
                    if instance in self.flops:
                        if pin != self.clock_pin[instance]:
                            raise CheckError(f"clock {clock} reaches {instance}/{pin}, not a clock pin")
                        self.flop_parent[instance] = parent
                        self.domain[instance] = clock
                        self.tree_sinks[parent].append(instance)
                    elif instance in self.block:
                        self.tree_sinks[parent].append(instance)
                    elif instance in self.gates and pin == "CLK" or \
                            instance and len(self.inputs(instance)) == 1 and len(self.outputs(instance)) == 1:
                        if instance in self.tree_parent:
                            raise CheckError(f"{instance} is reached twice on the clock network")
                        self.tree_parent[instance] = parent
                        self.tree_children[parent].append(instance)
                        self.domain[instance] = clock
                        queue.append((self.outputs(instance)[0], instance))
                    elif instance and self.master[instance].startswith("sg13g2_antenna") and \
                            not self.outputs(instance):
                        # the router's diode on a clock net counts with the tree that drives the net
                        self.tree_parent[instance] = parent
                        self.tree_children[parent].append(instance)
                        self.domain[instance] = clock
                    else:
                        raise CheckError(f"clock {clock} reaches {instance or 'port'}/{pin}, "
                                         f"neither a clock pin nor a buffer, gate or antenna diode")
        unclocked = self.flops - set(self.flop_parent) - self.spares
        if unclocked:
            raise CheckError(f"{len(unclocked)} registers not reached from the clock ports, "
                             f"such as {sorted(unclocked)[0]}")
        self.root_delay = {name for name in self.tree_parent
                           if any(name.startswith(f"{clock}_root_delay") for clock in clocks)}

    def gate_above(self, instance):
        parent = self.tree_parent.get(instance) if instance not in self.flop_parent else self.flop_parent[instance]
        while parent is not None and parent not in self.gates:
            parent = self.tree_parent[parent]
        return parent

    def named_gate_above(self, instance):
        gate = self.gate_above(instance)
        while gate is not None and not named_unit(gate):
            gate = self.gate_above(gate)
        return gate

    def assign_units(self):
        self.unit = {}
        self.rule = {}
        unit_index = {unit: index for index, unit in enumerate(UNITS)}
        for name in self.master:
            if name in self.spares:
                self.unit[name], self.rule[name] = "spare", "name"
            elif name in self.flops and name.startswith("spare_"):
                gate = self.named_gate_above(name)
                self.unit[name], self.rule[name] = (named_unit(gate), "gate above") if gate else ("top", "spare in use")
            elif name in self.flops or name in self.block:
                self.unit[name] = named_unit(name) or "top"
                self.rule[name] = "name"

        # clock cells by the sinks below them
        below = {}

        def sinks_below(cell):
            stack = [(cell, False)]
            while stack:
                node, done = stack.pop()
                if node in below:
                    continue
                if not done:
                    stack.append((node, True))
                    stack.extend((child, False) for child in self.tree_children[node] if child not in below)
                    continue
                mask = 0
                for sink in self.tree_sinks[node]:
                    mask |= 1 << unit_index[self.unit[sink]]
                for child in self.tree_children[node]:
                    mask |= below[child]
                below[node] = mask
            return below[cell]

        for cell in self.tree_parent:
            units = bits(sinks_below(cell))
            if cell in self.root_delay:
                self.unit[cell], self.rule[cell] = "top", "root delay"
            elif cell in self.gates and named_unit(cell):
                self.unit[cell], self.rule[cell] = named_unit(cell), "name"
            elif len(units) == 1:
                self.unit[cell], self.rule[cell] = UNITS[units[0]], "sinks below"
            elif self.named_gate_above(cell):
                self.unit[cell], self.rule[cell] = named_unit(self.named_gate_above(cell)), "gate above"
            else:
                self.unit[cell], self.rule[cell] = "top clock trunk", "sinks below"
        unreached = self.gates - set(self.tree_parent)
        if unreached:
            raise CheckError(f"clock gates off the clock network: {sorted(unreached)[:3]}")

        # combinational cells by the registers in their fan-out cone, else their fan-in cone
        self.logic = [name for name in self.master if name not in self.unit]
        self.logic_set = logic = set(self.logic)

        def sink_mask(instance, pin):
            if not instance:
                return 1 << SCAN if pin.startswith("scan_out") else 1 << unit_index["top"]
            if instance in self.flops:
                return 1 << SCAN if pin in ("SCD", "SCE") else 1 << unit_index[self.unit[instance]]
            if instance in self.gates:
                return 1 << SCAN if pin == "SCE" else 1 << unit_index[self.unit[instance]]
            if instance in self.unit:
                return 1 << unit_index[self.unit[instance]]
            raise CheckError(f"no unit for the load {instance}/{pin}")

        def source_mask(instance, pin):
            if not instance:
                return 1 << SCAN if pin.startswith("scan") else 1 << unit_index["top"]
            return 1 << unit_index[self.unit[instance]]

        def cone(start, step, leaf):
            masks = {}
            for first in start:
                stack = [(first, False)]
                while stack:
                    node, done = stack.pop()
                    if node in masks and masks[node] is not None:
                        continue
                    if not done:
                        if node in masks:
                            raise CheckError(f"combinational loop through {node}")
                        masks[node] = None
                        stack.append((node, True))
                        stack.extend((next_node, False) for next_node, _ in step(node)
                                     if next_node in logic and masks.get(next_node) is None)
                        continue
                    mask = 0
                    for next_node, pin in step(node):
                        mask |= masks[next_node] if next_node in logic else leaf(next_node, pin)
                    masks[node] = mask
            return masks

        def fanout(node):
            return [load for net in self.outputs(node) for load in self.loads[net]]

        def fanin(node):
            return [self.driver[net] for _, net in self.inputs(node) if net in self.driver]

        fanout_mask = cone(self.logic, fanout, sink_mask)
        fanin_mask = cone(self.logic, fanin, source_mask)
        scan_bit = 1 << SCAN
        for name in self.logic:
            forward = bits(fanout_mask[name] & ~scan_bit)
            backward = bits(fanin_mask[name] & ~scan_bit)
            if re.match(r"(input|output)\d+$|scan_in_buffer", name):
                self.unit[name], self.rule[name] = "top", "port"
            elif len(forward) == 1:
                self.unit[name], self.rule[name] = UNITS[forward[0]], "fan-out"
            elif not forward and fanout_mask[name] & scan_bit:
                self.unit[name], self.rule[name] = "top", "scan"
            elif len(backward) == 1:
                self.unit[name], self.rule[name] = UNITS[backward[0]], "fan-in"
            else:
                self.rule[name] = "nearest"
        self.resolve_nearest(fanout)

    # cells whose cones span several units take the unit of the first resolved cells they drive, else top
    def resolve_nearest(self, fanout):
        open_cells = [name for name in self.logic if name not in self.unit]
        for name in open_cells:
            seen = {name}
            level = [name]
            unit = None
            while level and unit is None:
                counts = defaultdict(int)
                following = []
                for node in level:
                    for load, _ in fanout(node):
                        if not load or load in seen:
                            continue
                        seen.add(load)
                        if load in self.unit and self.rule.get(load) != "nearest":
                            counts[self.unit[load]] += 1
                        elif load in self.master:
                            following.append(load)
                if counts:
                    unit = max(sorted(counts), key=lambda key: counts[key])
                level = following
            self.unit[name] = unit or "top"

    # the register stem most of the first sinks of a cell share, for grouping logic
    def sink_stem(self, cell):
        seen = {cell}
        level = [cell]
        while level:
            counts = defaultdict(int)
            following = []
            for node in level:
                for net in self.outputs(node):
                    for load, pin in self.loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if not load:
                            counts["scan path" if pin.startswith("scan_out") else "ports"] += 1
                        elif load in self.flops:
                            counts["scan path" if pin in ("SCD", "SCE") else stem(load)] += 1
                        elif load in self.gates:
                            counts["scan path" if pin == "SCE" else "clock gate enables"] += 1
                        elif load in self.block:
                            counts[stem(load)] += 1
                        else:
                            following.append(load)
            if counts:
                return max(sorted(counts), key=lambda key: counts[key])
            level = following
        return "no load"

    def sram_interface(self, flop):
        own_d = self.pin_net(flop, "D")
        own_q = self.pin_net(flop, "Q")

        # every load of Q is a macro pin, its own D or the scan path
        macro_loads = 0
        stack, seen = [own_q], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance in self.block:
                    macro_loads += 1
                elif instance == flop and pin == "D" or instance in self.flops and pin in ("SCD", "SCE") or \
                        not instance and pin.startswith("scan_out"):
                    continue
                elif instance in self.logic_set:
                    stack.extend(self.outputs(instance))
                else:
                    macro_loads = -1
                    stack = []
                    break
        if macro_loads > 0:
            return True

        # D driven from macro pins, with no source but its own Q and one load enable
        macro_sources, others = 0, set()
        stack, seen = [own_d], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            instance, pin = self.driver[net]
            if instance in self.block:
                macro_sources += 1
            elif instance == flop:
                continue
            elif instance in self.logic_set:
                stack.extend(input_net for _, input_net in self.inputs(instance))
            else:
                others.add(instance or pin)
                if len(others) > 1:
                    return False
        return macro_sources > 0


# reports

def parse_instances(path, expected):
    powers = {}
    with open(need_file(path, "per-instance power report")) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or any(header.match(line) for header in REPORT_HEADER):
                continue
            match = REPORT_ROW.match(line)
            if not match:
                raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
            name = clean(match.group(5))
            if name in powers:
                raise CheckError(f"{name} twice in {path}")
            powers[name] = [float(value) * 1000.0 for value in match.groups()[:4]]
    if len(powers) != expected:
        raise CheckError(f"{path} holds {len(powers)} instances, {expected} reported by the run")
    return powers


def count_of(log_text, label, path):
    match = re.search(rf"^split {label}: (\d+)", log_text, re.M)
    if not match:
        raise CheckError(f"no '{label}' count in {path}")
    return int(match.group(1))


def run_window(window, layout_def, spef, power_dir, out, threads, connectivity, activity):
    saif = need_file(os.path.join(power_dir, f"{window}.saif"), f"window SAIF of {window}")
    pins = read_saif_pins(saif)
    duty_path = os.path.join(out, f"{window}.duty")
    with open(duty_path, "w") as handle:
        for (instance, pin), values in pins.items():
            if instance:
                low, high, z, x = values[:4]
                handle.write(f"{instance}/{pin}\t{high / (low + high + z + x)!r}\n")

    # The timed activity holds connected pins only. A flop pin without a duty is then left to
    # the propagated activity in the held report too, as it is in the window's own report.
    env = dict(os.environ, POWER_THREADS=str(threads), POWER_DEF=layout_def, POWER_SPEF=spef,
               POWER_SCOPE="arendal_ogc_tb/dut", POWER_SAIF=saif, SPLIT_OUT=out, SPLIT_WINDOW=window,
               SPLIT_DUTY=duty_path, SPLIT_CONNECTIVITY=connectivity,
               SPLIT_UNANNOTATED="keep" if activity == "timed" else "fail")
    log_path = os.path.join(out, f"{window}.split.log")
    run_logged([need_tool("openroad"), "-threads", str(threads), "-exit", "scripts/power_split.tcl"],
               log_path, f"per-instance power of {window}", env=env)
    return log_path


def read_check(power_dir, activity):
    path = need_file(os.path.join(power_dir, "power.csv"), "power check results")
    with open(path) as handle:
        reader = csv.DictReader(handle)
        rows = {row["run"]: row for row in reader}
        columns = reader.fieldnames or []
    timed = "toggle_ratio" in columns
    if timed != (activity == "timed"):
        raise CheckError(f"{path} is the power check's {'timed' if timed else 'zero-delay'} table, "
                         f"the split runs on the {activity} activity")
    return path, rows


def read_window(window, out, power_dir, layout, activity, spef):
    log_path = os.path.join(out, f"{window}.split.log")
    groups = parse_power(log_path)
    with open(log_path) as handle:
        text = handle.read()
    check_path, check_rows = read_check(power_dir, activity)
    if window not in check_rows:
        raise CheckError(f"no {window} row in {check_path}")
    check = check_rows[window]
    wanted = "extracted" if spef else "estimated"
    if groups["parasitics"] != wanted:
        raise CheckError(f"{window}: the split ran with {groups['parasitics']} parasitics, {wanted} expected")
    if check["parasitics"] != groups["parasitics"]:
        raise CheckError(f"{window}: the split ran with {groups['parasitics']} parasitics, the power check "
                         f"with {check['parasitics']} ({check_path})")

    # the timed activity leaves unconnected pins out, so its share is the power check's own
    share = 100.0 if activity == "zero-delay" else float(check["annotated_pct"])
    if abs(groups["annotated_pct"] - share) > 0.001:
        raise CheckError(f"{window}: the SAIF annotates {groups['annotated_pct']:.3f}% of the pins, "
                         f"the power check {share:.3f}%")
    cells = parse_instances(os.path.join(out, f"{window}.cells.rpt"), count_of(text, "cells", log_path))
    held = parse_instances(os.path.join(out, f"{window}.held.rpt"), count_of(text, "flops", log_path))
    clock_group = re.search(rf"^Clock\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)

    unknown = [name for name in cells if name not in layout.master and cells[name][3] != 0.0]
    if unknown:
        raise CheckError(f"{window}: {len(unknown)} instances with power are not in the connectivity, "
                         f"such as {unknown[0]}")
    absent = [name for name in layout.master if name not in cells]
    if absent:
        raise CheckError(f"{window}: {len(absent)} cells have no power line, such as {absent[0]}")
    if set(held) - layout.block != layout.flops:
        raise CheckError(f"{window}: the held report does not list exactly the registers")
    for name, parts in held.items():
        if abs(parts[2] - cells[name][2]) > 1e-5 * abs(cells[name][2]) + 1e-12:
            raise CheckError(f"{window}: leakage of {name} moved from {cells[name][2]:.6e} to {parts[2]:.6e} mW "
                             f"with its pins held, so the held duty differs from the window's")
    return {"cells": cells, "held": held, "check_mw": float(check["cells_mw"]), "annotated_pct": share,
            "window_ns": [float(check["start_ns"]), float(check["end_ns"])],
            "group_mw": groups["total"], "clock_group_mw": float(clock_group.group(4)) * 1000.0}


def split_window(layout, result, interface):
    table = defaultdict(lambda: [0.0] * len(KINDS))
    macro = defaultdict(float)
    parts = {}
    for name, power in result["cells"].items():
        if name not in layout.master:
            continue
        unit = layout.unit[name]
        if name in layout.block:
            macro[unit] += power[3]
            continue
        if name in layout.flops:
            clock_part = result["held"][name][3]
            if name in interface:
                table[unit][INTERFACE] += power[3]
            else:
                table[unit][FLOP_CLOCK] += clock_part
                table[unit][FLOP_DATA] += power[3] - clock_part
            parts[name] = (clock_part, power[3] - clock_part)
            continue
        table[unit][layout.cell_kind(name)] += power[3]
        parts[name] = (power[3], 0.0)
    return table, macro, parts


# largest consumers

def group_of(layout, name, gate_label):
    if name in layout.flops:
        return f"registers {stem(name)}"
    if name in layout.root_delay:
        return f"root delay cells {layout.domain[name]}"
    if name in layout.gates:
        return gate_label[name]
    if name in layout.tree_parent:
        gate = layout.gate_above(name)
        return gate_label[gate] if gate else f"ungated clock tree, {layout.unit[name]}"
    unit = "slices" if layout.unit[name].startswith("slice") else layout.unit[name]
    kind = {BUFFER: "buffers", DELAY: "delay cells"}.get(layout.cell_kind(name), "logic")
    return f"{kind} into {layout.sink_stem(name)} ({unit})"


def gate_labels(layout):
    flops_below = defaultdict(set)
    for flop in layout.flops:
        gate = layout.gate_above(flop)
        if gate:
            flops_below[gate].add(stem(flop))
    labels = {}
    for gate in layout.gates:
        if named_unit(gate):
            labels[gate] = f"clock branch {stem(gate).removesuffix('.u_cell')}"
        else:
            stems = sorted(flops_below[gate]) or ["further gates"]
            more = f" and {len(stems) - 2} more" if len(stems) > 2 else ""
            labels[gate] = f"clock branch of {', '.join(stems[:2])}{more}"
    return labels


def consumers(layout, results, pins, clocks, periods, parts, count, shown):
    labels = gate_labels(layout)
    groups = defaultdict(lambda: {"members": [], "power": defaultdict(float)})
    for window, result in results.items():
        for name, power in result["cells"].items():
            if name in layout.master and name not in layout.block:
                group = groups[group_of(layout, name, labels)]
                group["power"][window] += power[3]
                if window == shown:
                    group["members"].append(name)
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"][shown])[:count]

    # The zero-delay activity holds no toggle on clk_fe's port and tree (the power check takes clock nets'
    # activity from the clocks), so a clock without toggles counts two per period of the window instead.
    toggles = {}
    for clock in clocks:
        states = pins[("", clock)]
        toggles[clock] = states[5] or round(2 * sum(states[:4]) / (periods[clock] * 1000.0))
        if not toggles[clock]:
            raise CheckError(f"no window or no toggle of {clock} in the activity")

    def duty_of(gate):
        return pins[(gate, "GCLK")][5] / toggles[layout.domain[gate]]

    lines = []
    for label, group in ranked:
        members = group["members"]
        flops = [name for name in members if name in layout.flops]
        own_gates = [name for name in members if name in layout.gates]
        above = own_gates or [name for name in members if name in layout.flops or name in layout.tree_parent]
        gates = sorted({layout.gate_above(name) for name in above} - {None})
        cause = []
        buffers = [name for name in members if name in layout.tree_parent and name not in layout.gates]
        if own_gates:
            duties = [duty_of(gate) for gate in own_gates]
            cause.append(f"{len(own_gates)} gates, enable duty {min(duties):.1%} to {max(duties):.1%}, "
                         f"{len(buffers)} buffers below them")
        if gates:
            duties = [duty_of(gate) for gate in gates]
            shown = ", ".join(clean(gate) for gate in gates[:2]) + (f" and {len(gates) - 2} more" if len(gates) > 2 else "")
            cause.append(f"under {shown}, duty {min(duties):.1%} to {max(duties):.1%}")
        elif not own_gates and any(name in layout.tree_parent or name in layout.flops for name in members):
            cause.append("ungated, on every root clock edge")
        if flops:
            cycles = sum(toggles[layout.domain[name]] for name in flops) / 2.0
            data = sum(pins.get((name, "Q"), [0] * 6)[5] for name in flops) / cycles
            clock_part = sum(parts[name][0] for name in flops)
            data_part = sum(parts[name][1] for name in flops)
            cause.append(f"{len(flops)} flops, Q toggles {data:.3f} per cycle, clock pins {clock_part:.3f} mW, "
                         f"data {data_part:.3f} mW")
        logic = [name for name in members if name in layout.logic_set]
        if logic:
            toggles_out = sum(pins.get((name, pin), [0] * 6)[5] for name in logic
                              for pin, direction, _ in layout.pins[name] if direction == "OUTPUT")
            cause.append(f"{len(logic)} cells, outputs toggle {toggles_out / len(logic) / (toggles['clk_core'] / 2):.3f} "
                         f"per core cycle")
        lines.append((label, group["power"], "; ".join(cause)))
    return lines


def write_table(path, table, macro, total):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + [kind.replace(" ", "_") + "_mw" for kind in KINDS] + ["cells_mw", "macro_mw"])
        for unit in UNITS:
            row = table.get(unit, [0.0] * len(KINDS))
            writer.writerow([unit] + [f"{value:.6f}" for value in row] + [f"{sum(row):.6f}", f"{macro.get(unit, 0.0):.6f}"])
        sums = [sum(table[unit][kind] for unit in table) for kind in range(len(KINDS))]
        writer.writerow(["total"] + [f"{value:.6f}" for value in sums] + [f"{total:.6f}", f"{sum(macro.values()):.6f}"])


# buffers and delay cells by the net they sit on

MODES = ["func", "capture", "shift"]
END_CLASSES = ["scan", "register D", "SRAM", "output port", "other logic"]
END_LABELS = {"scan": "scan path", "register D": "register inputs", "SRAM": "SRAM inputs",
              "output port": "output ports", "other logic": "logic inputs"}
ORIGINS = [("hold", re.compile(r"hold\d+$")), ("setup", re.compile(r"(rebuffer|split)\d+$")),
           ("port", re.compile(r"(input|output)\d+$|eco_port_buffer|scan_in_buffer")),
           ("slew", re.compile(r"(fanout|load_slew|max_cap|max_length|wire)\d+$"))]
SLACK_LINE = re.compile(rf"^(\S+)\t({NUMBER}|-?INF)\t({NUMBER}|-?INF)$", re.I)


def origin_of(name):
    return next((origin for origin, pattern in ORIGINS if pattern.match(name)), "synthesis")


# modes whose worst slack is within a picosecond of the worst
def modes_near(slacks, worst):
    near = [mode for mode in MODES if slacks[mode] - slacks[worst] <= 0.001]
    return "every mode" if len(near) == len(MODES) else " and ".join(near)


def end_class(layout, instance, pin):
    if not instance:
        return "output port"
    if instance in layout.block:
        return "SRAM"
    if (instance in layout.flops or instance in layout.gates) and pin in ("SCD", "SCE"):
        return "scan"
    if instance in layout.flops and pin == "D":
        return "register D"
    return "other logic"


def chain_groups(layout):
    chain = {name for name in layout.master if layout.cell_kind(name) in (BUFFER, DELAY)}
    source_of = {}
    for name in sorted(chain):
        path = []
        node = name
        while node not in source_of:
            path.append(node)
            inputs = layout.inputs(node)
            if len(inputs) != 1:
                raise CheckError(f"{node} ({layout.master[node]}) has {len(inputs)} inputs, a buffer has one")
            net = inputs[0][1]
            if net not in layout.driver:
                raise CheckError(f"the input net {net} of {node} has no driver")
            driver = layout.driver[net]
            if driver[0] not in chain:
                source_of[node] = (net, driver)
                break
            if len(path) > len(chain):
                raise CheckError(f"buffer loop through {node}")
            node = driver[0]
        for cell in path:
            source_of[cell] = source_of[node]

    groups = {}
    for name in sorted(chain):
        net, driver = source_of[name]
        groups.setdefault(net, {"driver": driver, "members": [], "ends": []})["members"].append(name)
    for net, group in groups.items():
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in layout.loads[current]:
                if instance in chain:
                    stack.extend(layout.outputs(instance))
                elif current != net and not (instance and layout.master[instance].startswith("sg13g2_antenna")):
                    group["ends"].append((instance, pin))
    return groups


def run_timing(layout_def, spef, pins_path, out, mode, corner, threads):
    report = os.path.join(out, f"{mode}_{corner}.tsv")
    env = dict(os.environ, NETS_DEF=layout_def, NETS_SPEF=spef, NETS_PINS=pins_path, NETS_REPORT=report,
               NETS_MODE=mode, NETS_CORNER=corner, NETS_THREADS=str(threads))
    run_logged([need_tool("openroad"), "-threads", str(threads), "-exit", "scripts/power_split_timing.tcl"],
               os.path.join(out, f"{mode}_{corner}.log"), f"slack of the chain ends, {mode} at {corner}", env=env)


def read_slacks(path, names):
    slacks = {}
    with open(need_file(path, "slack report of the chain ends")) as handle:
        for number, line in enumerate(handle, 1):
            match = SLACK_LINE.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
            slacks[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    if set(slacks) != set(names):
        raise CheckError(f"{path} holds {len(slacks)} pins, {len(names)} asked for")
    return slacks


def by_net(layout, results, options, layout_def, spef):
    groups = chain_groups(layout)
    out = os.path.join(options.out, "nets")
    os.makedirs(out, exist_ok=True)

    def pin_name(instance, pin):
        return f"{layout.raw[instance]}/{pin}" if instance else pin

    names = sorted({pin_name(*end) for group in groups.values() for end in group["ends"]})
    pins_path = os.path.join(out, "pins.txt")
    with open(pins_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))

    # hold at fast and setup at slow, each mode a session, two sessions at a time
    sessions = [(mode, corner) for mode in MODES for corner in ("fast", "slow")]
    if not options.reuse:
        threads = max(1, options.threads // 2)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(run_timing, layout_def, spef, pins_path, out, mode, corner, threads)
                    for mode, corner in sessions]
            for job in jobs:
                job.result()
    slacks = {(mode, corner): read_slacks(os.path.join(out, f"{mode}_{corner}.tsv"), names)
              for mode, corner in sessions}

    rows = []
    for net, group in groups.items():
        members = group["members"]
        delays = [name for name in members if layout.cell_kind(name) == DELAY]
        origins = {}
        for name in members:
            origins[origin_of(name)] = origins.get(origin_of(name), 0) + 1
        power = {window: sum(results[window]["cells"][name][3] for name in members) for window in options.windows}
        ends = defaultdict(int)
        for end in group["ends"]:
            ends[end_class(layout, *end)] += 1
        hold = {mode: min((slacks[(mode, "fast")][pin_name(*end)][0] for end in group["ends"]), default=math.inf)
                for mode in MODES}
        setup = {mode: min((slacks[(mode, "slow")][pin_name(*end)][1] for end in group["ends"]), default=math.inf)
                 for mode in MODES}

        def worst_end(mode, corner, index):
            end = min(group["ends"], key=lambda end: slacks[(mode, corner)][pin_name(*end)][index])
            return END_LABELS[end_class(layout, *end)]

        instance, pin = group["driver"]
        from_port = "input port to " if not instance else ""
        if not any(math.isfinite(value) for value in list(hold.values()) + list(setup.values())):
            need = "no timed path in any mode, fan-out"
        elif delays or origins.get("hold"):
            mode = min(MODES, key=lambda mode: hold[mode])
            need = f"{modes_near(hold, mode)} hold at fast, {from_port}{worst_end(mode, 'fast', 0)}"
        elif origins.get("setup"):
            mode = min(MODES, key=lambda mode: setup[mode])
            need = f"{modes_near(setup, mode)} setup at slow, {from_port}{worst_end(mode, 'slow', 1)}"
        elif origins.get("port"):
            need = "port buffer"
        else:
            need = f"fan-out and slew, {from_port}{END_LABELS[max(sorted(ends), key=lambda key: ends[key])]}"
        driver = f"{instance}/{pin}" if instance else f"port {pin}"
        rows.append({"net": net, "driver": driver, "master": layout.master.get(instance, "port"),
                     "unit": layout.unit[members[0]], "buffers": len(members) - len(delays),
                     "delay_cells": len(delays), "power": power, "ends": ends, "hold": hold, "setup": setup,
                     "origins": origins, "need": need})
    rows.sort(key=lambda row: -row["power"][options.windows[0]])

    def slack_text(value):
        return f"{value:.4f}" if math.isfinite(value) else "inf"

    with open(os.path.join(options.out, "nets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["source_net", "driver", "driver_master", "unit", "buffers", "delay_cells"] +
                        [f"{window}_mw" for window in options.windows] +
                        [f"ends_{name.replace(' ', '_').lower()}" for name in END_CLASSES] +
                        [f"hold_fast_{mode}_ns" for mode in MODES] + [f"setup_slow_{mode}_ns" for mode in MODES] +
                        ["origins", "needed_by"])
        for row in rows:
            writer.writerow([row["net"], row["driver"], row["master"], row["unit"], row["buffers"], row["delay_cells"]] +
                            [f"{row['power'][window]:.6f}" for window in options.windows] +
                            [row["ends"][name] for name in END_CLASSES] +
                            [slack_text(row["hold"][mode]) for mode in MODES] +
                            [slack_text(row["setup"][mode]) for mode in MODES] +
                            [" ".join(f"{key} {value}" for key, value in sorted(row["origins"].items())), row["need"]])

    first = options.windows[0]
    print(f"\n  buffers and delay cells off the clock network by source net: {len(rows)} nets, "
          f"{sum(row['buffers'] for row in rows)} buffers, {sum(row['delay_cells'] for row in rows)} delay cells, "
          f"slacks in ns (hold at fast, setup at slow; func/capture/shift), CORE_PERIOD_NS "
          f"{os.environ.get('CORE_PERIOD_NS', 'unset')}")
    print(f"  largest {min(15, len(rows))} by {first} power, mW ({', '.join(options.windows)})")
    for rank, row in enumerate(rows[:15], 1):
        figures = " ".join(f"{row['power'][window]:.4f}" for window in options.windows)
        ends = ", ".join(f"{name} {row['ends'][name]}" for name in END_CLASSES if row["ends"][name])
        print(f"  {rank:>2} {row['net']} from {row['driver']} ({row['master']}): {row['buffers']} buffers, "
              f"{row['delay_cells']} delay cells, {figures}\n       ends {ends}; hold "
              f"{'/'.join(slack_text(row['hold'][mode]) for mode in MODES)}, setup "
              f"{'/'.join(slack_text(row['setup'][mode]) for mode in MODES)}; {row['need']}")

    summary = defaultdict(lambda: {"nets": 0, "buffers": 0, "delay_cells": 0, "buffer_power": defaultdict(float),
                                   "delay_power": defaultdict(float)})
    for row in rows:
        entry = summary[row["need"]]
        entry["nets"] += 1
        entry["buffers"] += row["buffers"]
        entry["delay_cells"] += row["delay_cells"]
    member_need = {member: row["need"] for row in rows for member in groups[row["net"]]["members"]}
    for member, need in member_need.items():
        part = "delay_power" if layout.cell_kind(member) == DELAY else "buffer_power"
        for window in options.windows:
            summary[need][part][window] += results[window]["cells"][member][3]
    with open(os.path.join(options.out, "nets_summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["needed_by", "nets", "delay_cells", "buffers"] +
                        [f"delay_{window}_mw" for window in options.windows] +
                        [f"buffer_{window}_mw" for window in options.windows])
        print(f"\n  by need: nets, delay cells, buffers, then their {first} power in mW")
        for need, entry in sorted(summary.items(),
                                  key=lambda item: -item[1]["delay_power"][first] - item[1]["buffer_power"][first]):
            writer.writerow([need, entry["nets"], entry["delay_cells"], entry["buffers"]] +
                            [f"{entry['delay_power'][window]:.6f}" for window in options.windows] +
                            [f"{entry['buffer_power'][window]:.6f}" for window in options.windows])
            print(f"  {need:<58} {entry['nets']:>5} {entry['delay_cells']:>6} {entry['buffers']:>6} "
                  f"{entry['delay_power'][first]:>9.4f} {entry['buffer_power'][first]:>9.4f}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stage_of(layout_def, label):
    if label:
        return label
    name = os.path.basename(layout_def).removesuffix(".def")
    return f"{name} ({STAGES[name]})" if name in STAGES else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without them placement estimates")
    parser.add_argument("--power-dir", required=True, help="window SAIFs and power.csv of the power check")
    parser.add_argument("--activity", choices=ACTIVITIES, default="zero-delay",
                        help="timed when --power-dir is the power check's timed folder")
    parser.add_argument("--stage", default="", help="name of the layout stage, from the DEF's name by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default=".", help="folder of the design.json that names the clocks")
    parser.add_argument("--windows", nargs="+", default=WINDOWS, choices=WINDOWS)
    parser.add_argument("--show", choices=WINDOWS, default="binning", help="window of the printed table and ranking")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--by-net", action="store_true", help="buffers and delay cells by the net they sit on")
    parser.add_argument("--reuse", action="store_true", help="take the reports of an earlier run in --out")
    options = parser.parse_args()

    try:
        layout_def = need_file(options.layout_def, "layout DEF")
        spef = need_file(options.spef, "extracted parasitics") if options.spef else ""
        if options.by_net and not spef:
            raise CheckError("the by-net slacks need the routed layout's extracted parasitics")
        os.makedirs(options.out, exist_ok=True)
        clocks = [clock["port"] for clock in read_design(options.source)["clocks"]]
        periods = {clock["port"]: clock["period_ns"] for clock in read_design(options.source)["clocks"]}
        connectivity = os.path.join(options.out, "connectivity.txt")

        if not options.reuse:
            share = max(1, options.threads // len(options.windows))
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(options.windows)) as pool:
                jobs = [pool.submit(run_window, window, layout_def, spef, options.power_dir, options.out, share,
                                    connectivity if index == 0 else "", options.activity)
                        for index, window in enumerate(options.windows)]
                for job in jobs:
                    job.result()

        layout = Layout(connectivity, clocks)
        interface = {flop for flop in layout.flops if flop not in layout.spares and layout.sram_interface(flop)}
        results = {window: read_window(window, options.out, options.power_dir, layout, options.activity, spef)
                   for window in options.windows}
        shown = options.show if options.show in options.windows else options.windows[-1]
        saifs = {shown: read_saif_pins(os.path.join(options.power_dir, f"{shown}.saif"))}
    except CheckError as error:
        print(f"power split: FAIL, {error}")
        return 1

    stage = stage_of(layout_def, options.stage)
    parasitics = f"extracted ({spef})" if spef else "estimated from placement"
    record = {"def": os.path.abspath(layout_def), "def_sha256": digest(layout_def), "stage": stage,
              "spef": os.path.abspath(spef) if spef else "", "spef_sha256": digest(spef) if spef else "",
              "parasitics": "extracted" if spef else "estimated", "activity": options.activity,
              "power_dir": os.path.abspath(options.power_dir), "windows": options.windows,
              "annotated_pct": {window: results[window]["annotated_pct"] for window in options.windows},
              "window_ns": {window: results[window]["window_ns"] for window in options.windows},
              "core_period_ns": os.environ.get("CORE_PERIOD_NS", ""), "passed": False}
    record_path = os.path.join(options.out, "split.json")
    if os.path.exists(record_path):
        os.remove(record_path)

    rules = defaultdict(int)
    for name in layout.logic:
        rules[layout.rule[name]] += 1
    kinds = defaultdict(int)
    for name in layout.master:
        if name not in layout.flops and name not in layout.block:
            kinds[layout.cell_kind(name)] += 1
    print(f"power split: {layout_def}, {len(layout.master)} cells, {len(layout.flops)} registers, "
          f"{len(layout.gates)} clock gates, {len(layout.tree_parent) - len(layout.gates)} clock buffers and delay cells")
    print(f"  stage {stage}, parasitics {parasitics}, {options.activity} activity of {options.power_dir}")
    print("  combinational cells by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    print("  cells by kind: " + ", ".join(f"{KINDS[kind]} {kinds[kind]}" for kind in sorted(kinds)))
    print(f"  sram-interface registers: {len(interface)}")

    faults = []
    tables = {}
    with open(os.path.join(options.out, "instances.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "unit", "rule", "kind"] +
                        [f"{window}_{part}_mw" for window in options.windows for part in ("clock", "data")])
        parts_of = {}
        for window in options.windows:
            result = results[window]
            table, macro, parts = split_window(layout, result, interface)
            parts_of[window] = parts
            total = sum(sum(row) for row in table.values())
            tables[window] = (table, macro, total)
            write_table(os.path.join(options.out, f"{window}_split.csv"), table, macro, total)
            error_pct = 100.0 * (total - result["check_mw"]) / result["check_mw"]
            tree = sum(table[unit][kind] for unit in table for kind in (TREE, ROOT, GATE))
            print(f"  {window}: split {total:.4f} mW, power check {result['check_mw']:.4f} mW ({error_pct:+.4f}%), "
                  f"own group report {result['group_mw']:.4f} mW; clock kinds {tree:.4f} mW against the "
                  f"Clock group {result['clock_group_mw']:.4f} mW; annotated {result['annotated_pct']:.3f}%")
            if not abs(error_pct) <= TOLERANCE_PCT:
                faults.append(f"{window}: the split adds up to {total:.4f} mW, {error_pct:+.3f}% off the power "
                              f"check's {result['check_mw']:.4f} mW (limit {TOLERANCE_PCT}%)")
        for name in sorted(layout.master):
            if name in layout.block:
                kind = "macro"
            elif name in layout.flops:
                kind = "sram-interface register" if name in interface else "flop"
            else:
                kind = CELL_KINDS[layout.cell_kind(name)]
            values = []
            for window in options.windows:
                clock_part, data_part = parts_of[window].get(name, (results[window]["cells"][name][3], 0.0))
                values += [f"{clock_part:.6e}", f"{data_part:.6e}"]
            writer.writerow([name, layout.master[name], layout.unit[name], layout.rule[name], kind] + values)

    table, macro, total = tables[shown]
    others = [window for window in options.windows if window != shown]
    print(f"\n  {shown} window, mW at slow 1.08 V 125 C; unit totals of the other windows on the right")
    print(f"  {'unit':<16}" + "".join(f"{label:>8}" for label in SHORT) + f"{'total':>9}" +
          "".join(f"{window:>10}" for window in others) + f"{'macros':>9}")
    for unit in UNITS:
        row = table.get(unit, [0.0] * len(KINDS))
        print(f"  {unit:<16}" + "".join(f"{value:>8.3f}" for value in row) + f"{sum(row):>9.3f}" +
              "".join(f"{sum(tables[window][0].get(unit, [0.0])):>10.3f}" for window in others) +
              f"{macro.get(unit, 0.0):>9.3f}")
    for window in options.windows:
        window_table = tables[window][0]
        sums = [sum(window_table[unit][kind] for unit in window_table) for kind in range(len(KINDS))]
        print(f"  {'all, ' + window:<16}" + "".join(f"{value:>8.3f}" for value in sums) +
              f"{tables[window][2]:>9.3f}" + " " * (10 * len(others)) + f"{sum(tables[window][1].values()):>9.3f}")

    print(f"\n  largest consumers in the {shown} window, mW ({', '.join(options.windows)})")
    lines = consumers(layout, results, saifs[shown], clocks, periods, parts_of[shown], options.top, shown)
    with open(os.path.join(options.out, "consumers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group"] + [f"{window}_mw" for window in options.windows] + ["cause"])
        for rank, (label, power, cause) in enumerate(lines, 1):
            figures = " ".join(f"{power[window]:.3f}" for window in options.windows)
            print(f"  {rank:>2} {label}: {figures}\n       {cause}")
            writer.writerow([label] + [f"{power[window]:.6f}" for window in options.windows] + [cause])

    if options.by_net:
        try:
            by_net(layout, results, options, layout_def, spef)
        except CheckError as error:
            faults.append(f"by net: {error}")

    record["passed"] = not faults
    with open(record_path, "w") as handle:
        json.dump(record, handle, indent=1)

    for fault in faults:
        print(f"power split: {fault}")
    if faults:
        print(f"power split: FAIL, {len(faults)} faults")
        return 1
    print(f"power split: PASS, every window within {TOLERANCE_PCT}% of the power check ({options.activity}, {stage})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
