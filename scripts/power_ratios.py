#!/usr/bin/env python3

import argparse
import csv
import functools
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from design_files import defines, read_design

RUNS = [
    ("workload", "load_start_ns", "load_end_ns"),
    ("idle", "idle_start_ns", "idle_end_ns"),
    ("binning", "bin_start_ns", "bin_end_ns"),
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
                "RM_IHPSG13_1P_256x32_c2_bm_bist"]
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


# folder of the design.json whose bench runs
SOURCE = "."


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} is missing: {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")
    return name


def run_logged(command, log_path, what, env=None, timeout=1800):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log_path}")
    with open(log_path) as log:
        return log.read()


def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        raise CheckError("PDK_ROOT and FLOW_HOME must be set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    return kit, platform


def write_netlist(layout_def, out, threads):
    kit, platform = kit_paths()
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for master in SRAM_MASTERS:
        own = os.path.join(platform, "lef", master + ".lef")
        lefs.append(own if os.path.isfile(own) else os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    script = os.path.join(out, "netlist.tcl")
    netlist = os.path.join(out, "netlist.v")
    with open(script, "w") as handle:
        for lef in lefs:
            handle.write(f"read_lef {need_file(lef, 'abstract')}\n")
        handle.write(f"read_def {layout_def}\nwrite_verilog {netlist}\n")
    run_logged([need_tool("openroad"), "-threads", str(threads), "-exit", script],
               os.path.join(out, "netlist.log"), "netlist from the layout")
    return need_file(netlist, "netlist written from the layout")


def write_cell_models(out):
    kit, _ = kit_paths()
    liberty = need_file(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
                        "standard-cell Liberty")
    models = os.path.join(out, "cells.v")
    run_logged([need_tool("yosys"), "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
               os.path.join(out, "cells.log"), "cell models from Liberty")
    return models


def check_models(netlist, models):
    defined = set()
    for path in models:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", handle.read(), re.M))
    missing = sorted(used - defined)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))


def build_simulation(netlist, out, trace="--trace-saif"):
    kit, _ = kit_paths()
    cells = write_cell_models(out)
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", master + ".v") for master in SRAM_MASTERS]
    srams.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    design = read_design(SOURCE)
    bench = design["bench"]["files"]
    sources = [netlist, cells, "scripts/clock_gate_model.v"] + srams + bench + ["scripts/power_dump.sv"]
    for path in sources:
        need_file(path, "simulation source")
    check_models(netlist, [cells, "scripts/clock_gate_model.v"] + srams)

    # zero-delay netlist simulation with unique random start values, as sign-off's own runs
    command = [need_tool("verilator"), "--binary", "--timing", trace, "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-j", "4", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "arendal_ogc_tb", "--Mdir", os.path.join(out, "obj"), "-o", "netlist_tb"]
    command += defines(design) + sources
    run_logged(command, os.path.join(out, "build.log"), "netlist simulation build", timeout=3600)
    return need_file(os.path.join(out, "obj", "netlist_tb"), "netlist simulation")


def simulate(binary, test, period, log_path, extra=()):
    command = [binary, f"+test={test}", f"+period_ns={period}", "+verilator+rand+reset+2"] + list(extra)
    text = run_logged(command, log_path, f"netlist simulation of {test}")
    return text.splitlines()


def figures_of(binary, test, period, out):
    lines = simulate(binary, test, period, os.path.join(out, f"{test}.log"))
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"{test}: the netlist simulation did not end in BENCH PASS, see {out}/{test}.log")
    return figures_in(lines)


def read_saif_pins(path):
    pins = {}
    scope = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scope.append(stripped[len("(INSTANCE "):])
                continue
            if stripped == "(NET":
                scope.append("(NET")
                continue
            if stripped == ")":
                if scope:
                    scope.pop()
                continue

            # ports of the block, and pins of the cells one level below it
            if scope[:2] != ["arendal_ogc_tb", "dut"] or scope[-1] != "(NET" or len(scope) > 4:
                continue
            match = SAIF_NET.match(line)
            if not match:
                raise CheckError(f"unparsed SAIF line in {path}: {stripped}")
            instance = scope[2] if len(scope) == 4 else ""
            pins[(instance, match.group(1))] = [int(value) for value in match.groups()[1:]]
    if not pins:
        raise CheckError(f"no pins of arendal_ogc_tb/dut in {path}")
    return pins


def window_saif(early, late, start_ns, end_ns, path):
    before = read_saif_pins(early)
    after = read_saif_pins(late)
    if set(before) != set(after):
        raise CheckError(f"the two dumps of {path} hold different pins")
    duration = round((end_ns - start_ns) * 1000)
    toggles = {}
    instances = {}
    for (instance, name), late_values in after.items():
        _, high, z, x, b, count = [a - e for a, e in zip(late_values, before[(instance, name)])]
        low = duration - high - z - x
        if low < 0 or count < 0:
            raise CheckError(f"{instance}/{name}: the window of {path} gives negative time or toggles")
        if not instance:
            toggles[name] = count
        instances.setdefault(instance, []).append(f"({name} (T0 {low}) (T1 {high}) (TZ {z}) (TX {x}) (TB {b}) (TC {count}))")

    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        handle.write(f"(DURATION {duration})\n(INSTANCE arendal_ogc_tb\n(INSTANCE dut\n")
        handle.write("(NET\n" + "\n".join(instances.pop("", [])) + "\n)\n")
        for instance, lines in instances.items():
            handle.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        handle.write(")\n)\n)\n")
    return toggles


def activity(binary, test, period, start_ns, end_ns, out):
    dumps = []
    for name, stop in (("start", start_ns), ("end", end_ns)):
        saif = os.path.join(out, f"{test}_{name}.saif")
        simulate(binary, test, period, os.path.join(out, f"{test}_{name}.log"),
                 [f"+dump_end_ns={stop}", f"+saif={saif}"])
        dumps.append(need_file(saif, f"SAIF of {test} up to {stop} ns"))
    path = os.path.join(out, f"{test}.saif")
    toggles = window_saif(dumps[0], dumps[1], start_ns, end_ns, path)

    # the clock toggles twice a cycle of the window, give or take an edge at either end
    expected = 2.0 * (end_ns - start_ns) / period
    if abs(toggles.get("clk_core", -10) - expected) > 2.5:
        raise CheckError(f"{test}: clk_core toggles {toggles.get('clk_core')} times in the window, "
                         f"{expected:.0f} expected")
    for name in dumps:
        os.remove(name)
    return path


def power_of(test, saif, layout_def, spef, out, threads):
    env = dict(os.environ, POWER_THREADS=str(threads), POWER_DEF=layout_def, POWER_SPEF=spef or "",
               POWER_SCOPE="arendal_ogc_tb/dut", POWER_SAIF=saif)
    log_path = os.path.join(out, f"{test}.power.log")
    run_logged([need_tool("openroad"), "-threads", str(threads), "-exit", "scripts/power_report.tcl"],
               log_path, f"power report of {test}", env=env)
    return parse_power(log_path)


def parse_power(log_path):
    with open(need_file(log_path, "power report")) as handle:
        text = handle.read()
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if not match:
            raise CheckError(f"no {group} line in {log_path}")
        groups[group] = [float(value) * 1000.0 for value in match.groups()]
    if re.search(r"^\[(ERROR|WARNING) STA", text, re.M):
        raise CheckError(f"the power report has errors or warnings, see {log_path}")
    match = re.search(r"power parasitics: (\w+)", text)
    if not match:
        raise CheckError(f"no parasitics line in {log_path}")
    from_saif = re.search(r"^saif\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not from_saif or not missing or int(from_saif.group(1)) == 0:
        raise CheckError(f"no activity annotation counts in {log_path}")
    annotated_pct = 100.0 * int(from_saif.group(1)) / (int(from_saif.group(1)) + int(missing.group(1)))
    cells = [sum(groups[group][column] for group in ("Sequential", "Combinational", "Clock"))
             for column in range(4)]
    if abs(groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3] - cells[3]) > 1e-3 * groups["Total"][3] + 1e-6:
        raise CheckError(f"the groups of {log_path} do not add up to the total")
    return {"internal": cells[0], "switching": cells[1], "leakage": cells[2], "total": cells[3],
            "macro": groups["Macro"][3], "annotated_pct": annotated_pct,
            "parasitics": match.group(1)}


# timed simulation on the routed netlist with the layout's delays
TIMED_SCOPE = "arendal_ogc_tb.dut"
SAIF_ENTRY = re.compile(r"^\((\S+)((?: \((?:T0|T1|TZ|TX|TB|TC|IG) \d+\))+)\)$")
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[{}(),.]")


def write_sdf(layout_def, spef, corner, out, threads):
    netlist = os.path.join(out, "netlist.v")
    sdf = os.path.join(out, f"{corner}.sdf")
    env = dict(os.environ, SDF_THREADS=str(threads), SDF_DEF=layout_def, SDF_SPEF=spef, SDF_CORNER=corner,
               SDF_NETLIST=netlist, SDF_FILE=sdf)
    text = run_logged([need_tool("openroad"), "-threads", str(threads), "-exit", "scripts/write_sdf.tcl"],
                      os.path.join(out, "sdf.log"), "SDF from the layout", env=env)
    if re.search(r"^\[(ERROR|WARNING) (STA|ORD|ODB)", text, re.M):
        raise CheckError(f"the SDF step has errors or warnings, see {out}/sdf.log")
    return need_file(netlist, "netlist written with the SDF"), sdf


def timed_models(out, kit_primitives=False):
    kit, _ = kit_paths()
    verilog = os.path.join(kit, "sg13g2_stdcell", "verilog")
    models = [os.path.join(kit, "sg13g2_sram", "verilog", master + ".v") for master in SRAM_MASTERS]
    models.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if kit_primitives:
        return [os.path.join(verilog, "sg13g2_stdcell.v"), os.path.join(verilog, "sg13g2_udp.v")] + models
    with open(need_file(os.path.join(verilog, "sg13g2_udp.v"), "the kit's primitives")) as handle:
        text = handle.read()

    # Every clock net is x for the first 2 ns while the tree settles, and the gated clocks
    # pulse x for the first cycles of reset, while their enables are still unknown. The kit's
    # flop primitive turns its state to x there. These rows hold the state on a clock change
    # to or from x, so that with a random start state the registers without reset begin from
    # random values as in the zero-delay run. An x on a clock pin inside a window is still
    # counted in its x time.
    rows = "".join(f"\t\t?  {clock}  {data}  {reset}  ? : ? : -;\n" for reset in ("0", "x")
                   for clock, data in (("(x0)", "?"), ("(1x)", "?"), ("(0x)", "?"), ("(x1)", "x"), ("x", "*")))
    text, count = re.subn(r"(primitive ihp_dff_r \(q, v, clk, d, r, xcr\);.*?table\n)",
                          lambda match: match.group(1) + rows, text, count=1, flags=re.S)
    if count != 1:
        raise CheckError("no ihp_dff_r table in the kit's primitives")
    primitives = os.path.join(out, "sg13g2_udp.v")
    with open(primitives, "w") as handle:
        handle.write(text)

    return [os.path.join(verilog, "sg13g2_stdcell.v"), primitives] + models


def timed_sources(netlist, out, kit_primitives=False):
    design = read_design(SOURCE)
    bench = design["bench"]["files"]
    models = timed_models(out, kit_primitives)
    sources = [netlist] + models + bench + ["scripts/power_dump_timed.sv"]
    for path in sources:
        need_file(path, "timed simulation source")
    check_models(netlist, models)
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(defines(design) + [os.path.abspath(path) for path in sources]) + "\n")
    return files


def simulate_timed(simulator, files, sdf, test, period, log_path, extra=(), plusargs=(), start_seed=1):
    command = shlex.split(simulator) + ["--sources", files, "--root", "arendal_ogc_tb",
                                        "--delays", f"{TIMED_SCOPE}={sdf}", "--random-start", str(start_seed)]
    command += list(extra) + [f"+test={test}", f"+period_ns={period}"] + list(plusargs)
    started = time.monotonic()
    text = run_logged(command, log_path, f"timed simulation of {test}", timeout=3600)
    return text.splitlines(), time.monotonic() - started


def bench_lines(lines):
    return [line for line in lines if line.startswith(("run ", "case ", "FIGURE ", "BENCH "))]


def figures_in(lines):
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) " + NUMBER + "$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def cell_pins(netlist):
    with open(netlist) as handle:
        text = handle.read()
    pins = []
    for statement in text.split(";"):
        match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        instance = match.group(2).lstrip("\\")
        tokens = NETLIST_TOKEN.findall(match.group(3))
        position = 0
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise CheckError(f"unparsed connection of {instance}/{pin} in {netlist}")
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(tokens[position].lstrip("\\"))
                position += 1
            if len(nets) == 1:
                pins.append((instance, pin, nets[0]))
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins.append((instance, f"{pin}[{bit}]", net))
    if not pins:
        raise CheckError(f"no cell connections in {netlist}")
    return pins


def read_net_saif(path):
    nets = {}
    duration = None
    scope = []
    with open(need_file(path, "activity of the timed simulation")) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION "):
                duration = int(stripped[len("(DURATION "):-1])
            elif stripped.startswith("(INSTANCE "):
                scope.append(stripped[len("(INSTANCE "):])
            elif stripped == "(NET":
                scope.append("(NET")
            elif stripped == ")":
                if scope:
                    scope.pop()
            elif scope == ["arendal_ogc_tb", "dut", "(NET"]:
                match = SAIF_ENTRY.match(stripped)
                if not match:
                    raise CheckError(f"unparsed SAIF line in {path}: {stripped}")
                states = dict(re.findall(r"\((\w+) (\d+)\)", match.group(2)))
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                nets[name] = {key: int(value) for key, value in states.items()}
    if duration is None or not nets:
        raise CheckError(f"no duration or no nets of the dut in {path}")
    return duration, nets


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_saif(net_saif, netlist, start_ns, end_ns, period, zero_saif, path):
    duration, nets = read_net_saif(net_saif)
    expected = round((end_ns - start_ns) * 1000)
    if abs(duration - expected) > 1:
        raise CheckError(f"the timed activity spans {duration} ps, the window {expected} ps")
    zero = {(instance, re.sub(r"\\(.)", r"\1", name)): values
            for (instance, name), values in read_saif_pins(zero_saif).items()}

    def entry(name, net):
        states = nets[net]
        low, high, x, z = states.get("T0", 0), states.get("T1", 0), states.get("TX", 0), states.get("TZ", 0)
        if low + high + x + z != duration:
            raise CheckError(f"{net}: the states of the timed activity do not add up to the window")
        return f"({saif_name(name)} (T0 {low}) (T1 {high}) (TZ {z}) (TX {x}) (TB 0) (TC {states['TC']}))"

    # The simulator's SAIF holds the block's nets only, so each connected cell pin takes the
    # activity of its net. An input pin then also counts a pulse that its wire would swallow.
    instances = {}
    missing = []
    stats = {"pins": 0, "x_time": 0, "active_pins": 0, "active_x_time": 0, "zero_toggles": 0, "hidden_toggles": 0,
             "toggles": 0}
    for instance, pin, net in cell_pins(netlist):
        if net not in nets or (instance, pin) not in zero:
            missing.append(f"{instance}/{pin} ({net})")
            continue
        instances.setdefault(instance, []).append(entry(pin, net))
        x = nets[net].get("TX", 0)
        zero_count = zero[(instance, pin)][5]
        stats["pins"] += 1
        stats["x_time"] += x
        stats["toggles"] += nets[net]["TC"]
        stats["zero_toggles"] += zero_count
        if zero_count:
            stats["active_pins"] += 1
            stats["active_x_time"] += x
            stats["hidden_toggles"] += zero_count * x / duration
    if missing:
        raise CheckError(f"{len(missing)} cell pins are missing from the timed or the zero-delay activity, "
                         f"first {missing[0]}")

    with open(netlist) as handle:
        header = handle.read().split(";", 1)[0]
    ports = [name.strip().lstrip("\\") for name in header.split("(", 1)[1].rstrip(") \n").split(",")]
    port_lines = []
    for port in ports:
        bits = [port] if port in nets else [name for name in nets if re.fullmatch(re.escape(port) + r"\[\d+\]", name)]
        if not bits:
            raise CheckError(f"port {port} has no net in the timed activity")
        port_lines += [entry(bit, bit) for bit in bits]

    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        handle.write(f"(DURATION {duration})\n(INSTANCE arendal_ogc_tb\n(INSTANCE dut\n")
        handle.write("(NET\n" + "\n".join(port_lines) + "\n)\n")
        for instance, lines in instances.items():
            handle.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        handle.write(")\n)\n)\n")

    toggles = nets["clk_core"]["TC"]
    clock_expected = 2.0 * (end_ns - start_ns) / period
    if abs(toggles - clock_expected) > 2.5:
        raise CheckError(f"clk_core toggles {toggles} times in the timed window, {clock_expected:.0f} expected")
    return {"x_pct": 100.0 * stats["x_time"] / (stats["pins"] * duration),
            "active_x_pct": 100.0 * stats["active_x_time"] / max(1, stats["active_pins"] * duration),
            "hidden_pct": 100.0 * stats["hidden_toggles"] / max(1, stats["zero_toggles"]),
            "toggle_ratio": stats["toggles"] / max(1, stats["zero_toggles"]),
            "pins": stats["pins"], "clock_toggles": toggles}


def window_violations(report, start_ns, end_ns):
    found = {}
    unexpected = []
    with open(need_file(report, "timing-check report")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["time_ps", "instance", "cell", "check", "reference_ps", "event_ps", "limit_ps", "short_ps"]:
            raise CheckError(f"unexpected header in {report}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or not all(re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7)):
                raise CheckError(f"unparsed line in {report}: {line.strip()}")
            if not start_ns * 1000 <= int(fields[0]) <= end_ns * 1000:
                continue
            instance, cell, check, limit = fields[1], fields[2], fields[3], int(fields[6])

            # The first stages of the synchronizers sample the other clock's Gray pointers, so their
            # setup and hold are missed for real. The SRAMs keep their model's own 1 ns hold limit,
            # because the SDF's per-bit checks are not applied, and the run uses the max delays.
            if re.search(r"\.u_sync\.first_stage\$", instance) and check in ("$setup", "$hold", "$setuphold"):
                kind = "synchronizer"
            elif cell.startswith("RM_IHPSG13") and check == "$hold" and limit == 1000:
                kind = "SRAM model limit"
            else:
                kind = "unexpected"
                unexpected.append(f"{check} at {instance} at {fields[0]} ps")
            key = f"{kind} {check} {cell}"
            count, instances = found.get(key, (0, set()))
            found[key] = (count + 1, instances | {instance})
    return {key: [count, len(instances)] for key, (count, instances) in found.items()}, unexpected


def timed_activity(options, layout_def, period, figures, out):
    spef = options.timed_spef or options.spef
    if not spef:
        raise CheckError("the timed activity needs extracted parasitics (--spef)")
    if not options.timed_simulator.strip():
        raise CheckError("no timed simulator command is set")
    os.makedirs(out, exist_ok=True)
    netlist, sdf = write_sdf(layout_def, need_file(spef, "extracted parasitics for the SDF"), options.timed_corner,
                             out, options.threads)
    if options.timed_sdf:
        sdf = options.timed_sdf
    sdf = need_file(sdf, "SDF of the routed layout")
    files = timed_sources(netlist, out, options.kit_primitives)
    simulate = functools.partial(simulate_timed, options.timed_simulator, files, sdf, start_seed=options.timed_start_seed)
    tests = [test for test, _, _ in RUNS]

    # full runs: the bench must pass and print the zero-delay run's figures
    def full(test):
        return simulate(test, period, os.path.join(out, f"{test}.log"),
                        ["--check-report", os.path.join(out, f"{test}.checks.tsv")], options.timed_plusarg)
    with ThreadPoolExecutor(max_workers=3) as pool:
        runs = dict(zip(tests, pool.map(full, tests)))
    seconds = {}
    for test in tests:
        lines, seconds[f"{test} full"] = runs[test]
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            raise CheckError(f"{test}: the timed simulation did not end in BENCH PASS, see {out}/{test}.log")
        timed_figures = figures_in(lines)
        for name, value in figures[test].items():
            if timed_figures.get(name) != value:
                raise CheckError(f"{test}: the timed run gives {name} {timed_figures.get(name)}, "
                                 f"the zero-delay run {value}")

    # activity runs, from the window start to its end
    def window(test):
        start_ns, end_ns = options.windows[test]
        raw = os.path.join(out, f"{test}.nets.saif")
        lines, elapsed = simulate(test, period, os.path.join(out, f"{test}_window.log"),
                                  ["--saif", raw, "--saif-scope", TIMED_SCOPE,
                                   "--saif-from-ps", str(round(start_ns * 1000))],
                                  list(options.timed_plusarg) + [f"+dump_end_ns={end_ns}"])
        if not any(line.startswith("power dump: stopped at") for line in lines):
            raise CheckError(f"{test}: the timed window run did not stop at the window end, "
                             f"see {out}/{test}_window.log")
        return raw, elapsed
    with ThreadPoolExecutor(max_workers=3) as pool:
        raws = dict(zip(tests, pool.map(window, tests)))

    # the window run must follow the full run up to the window end
    results = {}
    for test in tests:
        with open(os.path.join(out, f"{test}_window.log")) as handle:
            window_lines = bench_lines(handle.read().splitlines())
        if window_lines != bench_lines(runs[test][0])[:len(window_lines)]:
            raise CheckError(f"{test}: the window run prints other bench lines than the full run")
        raw, seconds[f"{test} window"] = raws[test]
        start_ns, end_ns = options.windows[test]
        saif = os.path.join(out, f"{test}.saif")
        stats = pin_saif(raw, netlist, start_ns, end_ns, period, os.path.join(options.out, f"{test}.saif"), saif)
        results[test] = dict(power_of(test, saif, layout_def, options.spef, out, options.threads), **stats)
    with open(os.path.join(out, "timed.json"), "w") as handle:
        json.dump({"corner": options.timed_corner, "sdf": sdf, "spef": spef, "seconds": seconds,
                   "results": results}, handle, indent=1)
    return results, seconds


def print_table(label, results, windows):
    for test, _, _ in RUNS:
        result = results[test]
        start_ns, end_ns = windows[test]
        print(f"  {label:<10} {test:<9} {start_ns:>10.1f}-{end_ns:<10.1f} {result['internal']:>12.4f} "
              f"{result['switching']:>13.4f} {result['leakage']:>11.4f} {result['total']:>9.4f} "
              f"{result['annotated_pct']:>9.1f}%")


def write_csv(path, results, windows, extra=()):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "start_ns", "end_ns", "internal_mw", "switching_mw", "leakage_mw", "cells_mw",
                         "macro_mw", "annotated_pct", "parasitics"] + list(extra))
        for test, _, _ in RUNS:
            result = results[test]
            writer.writerow([test] + windows[test] + [result[key] for key in
                            ("internal", "switching", "leakage", "total", "macro", "annotated_pct", "parasitics")]
                            + [result[key] for key in extra])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics of a routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default=".", help="folder of the design.json whose bench runs")
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--binning-max-pct", type=float, default=35.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="take the power reports of an earlier run in --out")
    parser.add_argument("--timed-simulator", default="", help="command line of the simulator with delays")
    parser.add_argument("--timed-corner", default="slow_1p08V_125C", help="Liberty corner of the SDF")
    parser.add_argument("--timed-spef", default="", help="parasitics of the SDF, those of --spef by default")
    parser.add_argument("--timed-sdf", default="", help="an SDF to simulate in place of the one written")
    parser.add_argument("--timed-out", default="", help="folder of the timed activity, OUT/timed by default")
    parser.add_argument("--timed-start-seed", type=int, default=1, help="seed of the timed runs' random start state")
    parser.add_argument("--timed-plusarg", action="append", default=[], help="a plusarg of the timed runs only")
    parser.add_argument("--period-ns", type=float, default=0.0, help="clk_core period of every run, design.json's by default")
    parser.add_argument("--rerun-timed", action="store_true", help="with --reuse, redo the timed activity")
    parser.add_argument("--kit-primitives", action="store_true", help="the kit's flop primitive as it is, x at start")
    parser.add_argument("--max-x-pct", type=float, default=0.1,
                        help="x time on the pins that the zero-delay run toggles, share of their window time")
    parser.add_argument("--max-hidden-pct", type=float, default=0.1,
                        help="zero-delay toggles that fall in the x time of their pins in the timed run, share of all")
    options = parser.parse_args()
    global SOURCE
    SOURCE = options.source

    results = {}
    windows = {}
    timed = {}
    try:
        layout_def = need_file(options.layout_def, "layout DEF")
        if options.spef:
            need_file(options.spef, "extracted parasitics")
        os.makedirs(options.out, exist_ok=True)
        period = options.period_ns or read_design(SOURCE)["clocks"][0]["period_ns"]
        timed_out = options.timed_out or os.path.join(options.out, "timed")

        if options.reuse:
            with open(need_file(os.path.join(options.out, "windows.json"), "windows of the earlier run")) as handle:
                windows = json.load(handle)
            for test, _, _ in RUNS:
                results[test] = parse_power(os.path.join(options.out, f"{test}.power.log"))
        else:
            netlist = write_netlist(layout_def, options.out, options.threads)
            binary = build_simulation(netlist, options.out)
            figures = {}
            for test, start_name, end_name in RUNS:
                figures[test] = figures_of(binary, test, period, options.out)
                if start_name not in figures[test] or end_name not in figures[test]:
                    raise CheckError(f"{test}: the bench printed no {start_name} or {end_name}")
                start_ns, end_ns = figures[test][start_name], figures[test][end_name]
                if end_ns <= start_ns:
                    raise CheckError(f"{test}: empty window {start_ns} to {end_ns} ns")
                windows[test] = [start_ns, end_ns]
                saif = activity(binary, test, period, start_ns, end_ns, options.out)
                results[test] = power_of(test, saif, layout_def, options.spef, options.out, options.threads)
            with open(os.path.join(options.out, "windows.json"), "w") as handle:
                json.dump(windows, handle)
            with open(os.path.join(options.out, "figures.json"), "w") as handle:
                json.dump(figures, handle)

        if options.timed_simulator and (not options.reuse or options.rerun_timed):
            with open(need_file(os.path.join(options.out, "figures.json"), "figures of the zero-delay runs")) as handle:
                figures = json.load(handle)
            options.windows = windows
            timed, seconds = timed_activity(options, layout_def, period, figures, timed_out)
            for name, value in seconds.items():
                print(f"timed simulation: {name} run took {value:.0f} s")
        elif options.timed_simulator:
            with open(need_file(os.path.join(timed_out, "timed.json"), "timed activity of the earlier run")) as handle:
                record = json.load(handle)
            if record["corner"] != options.timed_corner:
                raise CheckError(f"the earlier timed activity used {record['corner']} delays")
            for test, _, _ in RUNS:
                timed[test] = dict(record["results"][test], **parse_power(os.path.join(timed_out, f"{test}.power.log")))
        for test in timed:
            timed[test]["violations"], timed[test]["unexpected"] = \
                window_violations(os.path.join(timed_out, f"{test}.checks.tsv"), *windows[test])
    except CheckError as error:
        print(f"power check: FAIL, {error}")
        return 1

    kinds = {result["parasitics"] for result in results.values()}
    source = "routed netlist with extracted parasitics" if kinds == {"extracted"} else \
        "placed netlist with estimated parasitics (estimate)"
    print(f"power check: standard cells at slow 1.08 V 125 C, {source}, {layout_def}, clk_core {period} ns")
    print(f"  {'activity':<10} {'run':<9} {'window_ns':>21} {'internal_mw':>12} {'switching_mw':>13} "
          f"{'leakage_mw':>11} {'total_mw':>9} {'annotated':>10}")
    print_table("zero-delay", results, windows)
    write_csv(os.path.join(options.out, "power.csv"), results, windows)
    if timed:
        print_table("timed", timed, windows)
        write_csv(os.path.join(timed_out, "power.csv"), timed, windows,
                  ["x_pct", "active_x_pct", "hidden_pct", "toggle_ratio"])
        print(f"  timed activity: {options.timed_corner} delays from the SDF of {options.timed_spef or options.spef}")
        for test, _, _ in RUNS:
            result = timed[test]
            violations = ", ".join(f"{key} {count} on {instances}" for key, (count, instances)
                                   in sorted(result["violations"].items())) or "none"
            print(f"  timed {test}: x on {result['x_pct']:.2f}% of pin time, {result['active_x_pct']:.3f}% on the "
                  f"pins that the zero-delay run toggles, {result['hidden_pct']:.2f}% of its toggles in that x time, "
                  f"toggles {result['toggle_ratio']:.3f} times the zero-delay ones")
            print(f"  timed {test}: timing-check violations in the window: {violations}")
    else:
        print("  timed activity: not run, " + ("it needs a routed layout with extracted parasitics"
                                               if not options.spef else "no simulator given"))

    faults = []
    tables = [("zero-delay", results)] + ([("timed", timed)] if timed else [])
    for label, table in tables:
        for test in table:
            if table[test]["annotated_pct"] < options.min_annotated_pct:
                faults.append(f"{label} {test}: activity annotated on {table[test]['annotated_pct']:.1f}% of the "
                              f"netlist, {options.min_annotated_pct}% needed")
    for test in timed:
        if timed[test]["unexpected"]:
            faults.append(f"timed {test}: {len(timed[test]['unexpected'])} unexpected timing-check violations in the "
                          f"window, first {timed[test]['unexpected'][0]}")
        if not timed[test]["active_x_pct"] <= options.max_x_pct:
            faults.append(f"timed {test}: x on {timed[test]['active_x_pct']:.3f}% of the active pins' time, "
                          f"over the limit of {options.max_x_pct}%")
        if not timed[test]["hidden_pct"] <= options.max_hidden_pct:
            faults.append(f"timed {test}: {timed[test]['hidden_pct']:.2f}% of the zero-delay toggles fall in x time "
                          f"of the timed run, over the limit of {options.max_hidden_pct}%")
    for label, table in tables:
        full = table["workload"]["total"]
        if full <= 0:
            faults.append(f"{label}: the workload's standard-cell power is not positive")
            full = float("nan")
        for test, limit in (("idle", options.idle_max_pct), ("binning", options.binning_max_pct)):
            ratio = 100.0 * table[test]["total"] / full
            verdict = "met" if ratio <= limit else "exceeded"
            print(f"  ratio {test}/workload {label} {ratio:.2f}% (limit {limit}%) {verdict}")
            if not ratio <= limit:
                faults.append(f"{label} {test}/workload is {ratio:.2f}%, over the limit of {limit}%")

    for fault in faults:
        print(f"power check: {fault}")
    if faults:
        print(f"power check: FAIL, {len(faults)} faults")
        return 1
    print("power check: PASS" + ("" if kinds == {"extracted"} else " (estimate, on the placed netlist)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
