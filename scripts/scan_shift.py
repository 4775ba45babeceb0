#!/usr/bin/env python3

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

TOP = "arendal_ogc"
SPARE_PREFIX = "spare_"
BENCH = "scan_shift_tb"
PERIOD_NS = 40
SHORTEST_MATCH = 64


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position, group):
    while position < len(items):
        item = items[position]
        if item == "}":
            return position + 1
        name = item
        position += 1
        if items[position] == ":":
            value = items[position + 1].strip('"')
            group.attributes[name] = value
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if items[position] != "(":
            raise ValueError(f"Liberty: unexpected '{items[position]}' after '{name}'")
        end = items.index(")", position)
        args = [arg.strip('"') for arg in items[position + 1:end] if arg != ","]
        position = end + 1
        if position < len(items) and items[position] == "{":
            child = Group(name, args)
            position = parse_group(items, position + 1, child)
            group.groups.append(child)
        elif position < len(items) and items[position] == ";":
            position += 1
    return position


def cell_bodies(path, wanted):
    with open(path) as handle:
        text = handle.read()
    bodies = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        if match.group(1) not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        bodies[match.group(1)] = text[match.start():position]
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            types[match.group(1)] = int(width.group(1))
    return bodies, types


class Cell:
    def __init__(self, group, types):
        self.name = group.args[0]
        self.group = group
        self.ports = []
        for child in group.groups:
            if child.kind == "pin" and child.attributes.get("direction") in ("input", "output", "inout"):
                self.ports.append((child.args[0], child.attributes["direction"], 1, child))
            elif child.kind == "bus":
                width = types.get(child.attributes.get("bus_type"), 1)
                self.ports.append((child.args[0], child.attributes.get("direction", "input"), width, child))

    def outputs(self):
        return [port for port in self.ports if port[1] == "output"]


def expression(function):
    if "'" in function or re.search(r"\w\s+[\w(!]", function):
        raise ValueError(f"Liberty function '{function}' uses a form that is not translated")
    text = function.replace(" ", "")
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return text


# The gate's state table is not read. Its model is the usual latch, open while the clock is low,
# that passes the enable or the test enable.
def clock_gate_model(cell):
    pins = {port[0]: port[3].attributes for port in cell.ports}
    clock = next(name for name, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true")
    enable = next(name for name, attributes in pins.items() if attributes.get("clock_gate_enable_pin") == "true")
    test = [name for name, attributes in pins.items() if attributes.get("clock_gate_test_pin") == "true"]
    output = next(name for name, attributes in pins.items() if attributes.get("clock_gate_out_pin") == "true")
    enables = " | ".join([enable] + test)
    return (f"module {cell.name} (\n"
            + ",\n".join(f"  {port[1]} {port[0]}" for port in cell.ports)
            + ");\n"
            f"  reg open;\n"
            f"  always @* if (!{clock}) open = {enables};\n"
            f"  assign {output} = {clock} & open;\n"
            "endmodule\n")


def flop_model(cell):
    ff = cell.group.find("ff")[0]
    state, inverse = ff.args[0], ff.args[1] if len(ff.args) > 1 else None
    clock = expression(ff.attributes["clocked_on"])
    events = [f"posedge {clock}"]
    clear = ff.attributes.get("clear")
    preset = ff.attributes.get("preset")
    body = []
    for condition in (clear, preset):
        if condition:
            signal = condition.replace("!", "").strip()
            events.append(("negedge " if condition.strip().startswith("!") else "posedge ") + signal)
    if clear:
        body.append(f"if ({expression(clear)}) {state} <= 1'b0;")
    if preset:
        body.append(("else " if clear else "") + f"if ({expression(preset)}) {state} <= 1'b1;")
    body.append(("else " if clear or preset else "") + f"{state} <= {expression(ff.attributes['next_state'])};")
    # Flops update by nonblocking assignment, so that a flop whose clock passes more gates
    # or buffers than its neighbour's still samples the neighbour's old value.
    lines = [f"module {cell.name} ("]
    lines.append(",\n".join(f"  {port[1]} {port[0]}" for port in cell.ports) + ");")
    lines.append(f"  reg {state};")
    lines.append(f"  always @({' or '.join(events)})")
    lines.append("    " + "\n    ".join(body))
    if inverse:
        lines.append(f"  wire {inverse} = ~{state};")
    for name, _, _, pin in cell.outputs():
        lines.append(f"  assign {name} = {expression(pin.attributes['function'])};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def latch_model(cell):
    latch = cell.group.find("latch")[0]
    state, inverse = latch.args[0], latch.args[1] if len(latch.args) > 1 else None
    body = []
    for condition, value in ((latch.attributes.get("clear"), "1'b0"), (latch.attributes.get("preset"), "1'b1")):
        if condition:
            body.append(("else " if body else "") + f"if ({expression(condition)}) {state} = {value};")
    body.append(("else " if body else "") + f"if ({expression(latch.attributes['enable'])}) {state} = {expression(latch.attributes['data_in'])};")
    lines = [f"module {cell.name} ("]
    lines.append(",\n".join(f"  {port[1]} {port[0]}" for port in cell.ports) + ");")
    lines.append(f"  reg {state};")
    lines.append("  always @*")
    lines.append("    " + "\n    ".join(body))
    if inverse:
        lines.append(f"  wire {inverse} = ~{state};")
    for name, _, _, pin in cell.outputs():
        lines.append(f"  assign {name} = {expression(pin.attributes['function'])};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def combinational_model(cell):
    lines = [f"module {cell.name} ("]
    declarations = []
    for name, direction, width, _ in cell.ports:
        size = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {size}{name}")
    lines.append(",\n".join(declarations) + ");")
    for name, _, width, pin in cell.outputs():
        function = pin.attributes.get("function")
        if function:
            lines.append(f"  assign {name} = {expression(function)};")
        else:
            lines.append(f"  assign {name} = {{{width}{{1'bx}}}};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def model(cell):
    if "clock_gating_integrated_cell" in cell.group.attributes:
        return clock_gate_model(cell)
    if cell.group.find("ff"):
        return flop_model(cell)
    if cell.group.find("latch"):
        return latch_model(cell)
    if cell.group.find("statetable"):
        raise ValueError(f"no model for {cell.name}, whose state is given by a table alone")
    return combinational_model(cell)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        raise ValueError(f"{path} holds no module {TOP}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", header.group(2), re.M)
    masters = {}
    instances = []
    for master, instance, body in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances.append((master, instance, pins))
    return ports, masters, instances


def is_tie(cell):
    inputs = [port for port in cell.ports if port[1] != "output"]
    outputs = cell.outputs()
    return not inputs and bool(outputs) and all(port[3].attributes.get("function") in ("0", "1") for port in outputs)


# A spare flop whose clock pin stays on a tie stands on no chain. One that a metal change has
# clocked counts like every other flop, and so must be on a chain.
def unused_spares(instances, cells):
    ties = set()
    for master, _, pins in instances:
        if is_tie(cells[master]):
            ties |= {pins[port[0]] for port in cells[master].outputs() if port[0] in pins}
    unused = {}
    for master, instance, pins in instances:
        if not instance.startswith(SPARE_PREFIX) or not cells[master].group.find("ff"):
            continue
        clock = pins.get(expression(cells[master].group.find("ff")[0].attributes["clocked_on"]))
        if clock is None or clock in ties or re.fullmatch(r"\d*'[bh][01]", clock):
            unused[master] = unused.get(master, 0) + 1
    return unused


def read_record(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def bench(ports, chains, cycles):
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]
    # The clocks are wires, so that the clock gates see them low from time 0 and open
    # before the first rising edge.
    lines.append("  reg clock = 1'b0;")
    for direction, high, low, name in ports:
        size = f"[{high}:{low}] " if high else ""
        if name in ("clk_core", "clk_fe"):
            lines.append(f"  wire {name} = clock;")
        else:
            lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{name};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle, record;")
    lines.append(f"  {TOP} dut (" + ", ".join(f".{name}({name})" for _, _, _, name in ports) + ");")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS // 2} clock = ~clock;")
    lines.append("")
    lines.append("  initial begin")
    for direction, high, low, name in ports:
        if direction == "input" and name not in ("clk_core", "clk_fe", "scan_in"):
            value = "1'b1" if name in ("rst_core_n", "rst_fe_n", "scan_mode", "scan_en") else "'0"
            lines.append(f"    {name} = {value};")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    record = $fopen("scan_out.txt", "w");')
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{PERIOD_NS};")
    lines.append('      $fdisplay(record, "%b", scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append("    $fclose(record);")
    lines.append('    $display("scan shift bench: done after %0d cycles", cycle);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def first_match(received, sent, limit):
    for lag in range(1, limit + 1):
        tail = received[lag:]
        if sent.startswith(tail):
            return lag
    return None


def judge(chain, received, patterns, expected, cycles):
    limit = cycles - SHORTEST_MATCH
    sent = patterns[chain]
    complement = sent.translate(str.maketrans("01", "10"))
    lag = first_match(received, sent, limit)
    if lag is not None:
        if lag == expected:
            return True, f"chain {chain}: {lag} flops, as recorded", lag
        side = "too long" if lag > expected else "too short"
        return False, f"chain {chain}: {side}, {lag} flops where {expected} are recorded", lag
    lag = first_match(received, complement, limit)
    if lag is not None:
        return False, f"chain {chain}: inverting, scan_out[{chain}] gives the complement of its pattern after {lag} cycles", None
    for other, pattern in patterns.items():
        if other == chain:
            continue
        lag = first_match(received, pattern, limit)
        if lag is not None:
            return (False, f"chain {chain}: crossed, scan_out[{chain}] gives the pattern of chain {other} after {lag} cycles",
                    None)
    tail = received[expected:] if expected < len(received) else ""
    if tail and len(set(tail)) == 1:
        value = {"x": "unknown", "z": "floating"}.get(tail[0], tail[0])
        return False, f"chain {chain}: broken, scan_out[{chain}] stays {value} from cycle {expected}", None
    unknown = next((index for index in range(len(received)) if received[index] in "xz" and index >= expected), None)
    if unknown is not None:
        return False, f"chain {chain}: broken, scan_out[{chain}] is unknown at cycle {unknown}", None
    return (False, f"chain {chain}: broken, scan_out[{chain}] gives no shifted copy of any chain's pattern within {limit} cycles",
            None)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--record", required=True, help="log of the stitching stage")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default="", help="simulator command line, to which the file list and top are added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fe-chain", type=int, default=0, help="the chain of the clk_fe flops; the others are balanced")
    options = parser.parse_args()

    started = time.time()
    os.makedirs(options.out, exist_ok=True)
    if not options.simulator.strip():
        sys.exit("scan shift check: FAIL, no simulator command is set")

    # expected lengths
    if not os.path.exists(options.record):
        sys.exit(f"scan shift check: FAIL, the stitching record {options.record} is missing")
    expected = read_record(options.record)
    if not expected or sorted(expected) != list(range(len(expected))):
        sys.exit(f"scan shift check: FAIL, {options.record} holds no complete chain record ({sorted(expected)})")
    chains = len(expected)

    # ports
    ports, masters, instances = read_netlist(options.netlist)
    widths = {name: int(high) + 1 if high else 1 for _, high, _, name in ports}
    for needed in ("clk_core", "clk_fe", "rst_core_n", "rst_fe_n", "scan_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in widths:
            sys.exit(f"scan shift check: FAIL, the netlist has no port {needed}")
    if widths["scan_in"] != chains or widths["scan_out"] != chains:
        sys.exit(f"scan shift check: FAIL, {chains} chains are recorded for {widths['scan_in']} scan inputs and {widths['scan_out']} outputs")

    # cell models from the Liberty views
    cells = {}
    for path in options.lib:
        bodies, types = cell_bodies(path, set(masters) - set(cells))
        for name, body in bodies.items():
            root = Group("root", [])
            parse_group(tokens(body), 0, root)
            cells[name] = Cell(root.groups[0], types)
    missing = sorted(set(masters) - set(cells))
    if missing:
        sys.exit(f"scan shift check: FAIL, no Liberty view for {', '.join(missing)}")
    spares = unused_spares(instances, cells)
    flops = {master: count - spares.get(master, 0) for master, count in masters.items() if cells[master].group.find("ff")}
    spare_flops = sum(spares.values())
    used_spares = sum(1 for master, instance, _ in instances
                      if instance.startswith(SPARE_PREFIX) and cells[master].group.find("ff")) - spare_flops
    scan_flops = sum(count for master, count in flops.items() if "SCD" in {port[0] for port in cells[master].ports})
    plain_flops = sum(flops.values()) - scan_flops
    with open(os.path.join(options.out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(masters):
            handle.write(model(cells[name]) + "\n")

    # one random pattern for each chain
    longest = max(expected.values())
    cycles = 2 * longest + 4 * SHORTEST_MATCH
    generator = random.Random(options.seed)
    patterns = {chain: "".join(generator.choice("01") for _ in range(cycles)) for chain in range(chains)}
    for chain, pattern in patterns.items():
        if "01" not in pattern[:SHORTEST_MATCH] or "10" not in pattern[:SHORTEST_MATCH]:
            sys.exit(f"scan shift check: FAIL, the pattern of chain {chain} lacks a rise or a fall, take another seed")
    with open(os.path.join(options.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[chain][cycle] for chain in reversed(range(chains))) + "\n")
    with open(os.path.join(options.out, "bench.v"), "w") as handle:
        handle.write(bench(ports, chains, cycles))
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("cells.v\nbench.v\n" + os.path.abspath(options.netlist) + "\n")

    # shift
    record = os.path.join(options.out, "scan_out.txt")
    if os.path.exists(record):
        os.remove(record)
    command = shlex.split(options.simulator) + ["-f", "files.f", "--top", BENCH]
    with open(os.path.join(options.out, "sim.log"), "w") as log:
        try:
            status = subprocess.run(command, cwd=options.out, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            sys.exit("scan shift check: FAIL, the simulation ran out of its 600 s")
    if status != 0:
        sys.exit(f"scan shift check: FAIL, the simulator exited with {status} (see {options.out}/sim.log)")
    if not os.path.exists(record):
        sys.exit("scan shift check: FAIL, the bench wrote no scan_out record")
    with open(record) as handle:
        rows = [line.strip().lower() for line in handle if line.strip()]
    if len(rows) != cycles - 1 or any(len(row) != chains for row in rows):
        sys.exit(f"scan shift check: FAIL, the record holds {len(rows)} rows where {cycles - 1} of {chains} bits are due")

    # a row is sampled before the pattern bit of its cycle is applied, so row 0 is cycle 1
    wrong = 0
    shifted = {}
    for chain in range(chains):
        received = "?" + "".join(row[chains - 1 - chain] for row in rows)
        passed, message, length = judge(chain, received, patterns, expected[chain], cycles)
        print(("" if passed else "FAIL ") + "scan " + message)
        wrong += not passed
        if length is not None and chain != options.fe_chain:
            shifted[chain] = length

    # the clk_core chains, as recorded and as shifted, differ by one flop at most
    balanced = True
    for source, lengths in (("recorded", {chain: length for chain, length in expected.items() if chain != options.fe_chain}),
                            ("shifted", shifted)):
        if len(lengths) < 2:
            continue
        longest = max(lengths, key=lengths.get)
        shortest = min(lengths, key=lengths.get)
        if lengths[longest] - lengths[shortest] > 1:
            print(f"FAIL scan {source} lengths not balanced, chain {longest} holds {lengths[longest]} flops "
                  f"and chain {shortest} {lengths[shortest]}")
            balanced = False
    counted = True
    total = sum(expected.values())
    print(f"scan: {spare_flops} spare flops, on no chain, are left out of the count")
    if used_spares:
        print(f"scan: {used_spares} spare flops in use are counted with the others")
    if total != scan_flops:
        print(f"FAIL scan: the netlist holds {scan_flops} scan flops, the chains {total}")
        counted = False
    if plain_flops:
        print(f"FAIL scan: the netlist holds {plain_flops} flops without scan")
        counted = False

    elapsed = time.time() - started
    if wrong or not counted or not balanced:
        print(f"scan shift check: FAIL, {wrong} of {chains} chains wrong{'' if counted else ', flop count wrong'}"
              f"{'' if balanced else ', chains not balanced'} ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"scan shift check: PASS, {chains} chains and {total} flops shifted over {cycles} cycles of {PERIOD_NS} ns ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
