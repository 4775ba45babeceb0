#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys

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


def build_simulation(netlist, out):
    kit, _ = kit_paths()
    cells = write_cell_models(out)
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", master + ".v") for master in SRAM_MASTERS]
    srams.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    with open("design.json") as handle:
        bench = json.load(handle)["bench"]["files"]
    sources = [netlist, cells, "scripts/clock_gate_model.v"] + srams + bench + ["scripts/power_dump.sv"]
    for path in sources:
        need_file(path, "simulation source")
    check_models(netlist, [cells, "scripts/clock_gate_model.v"] + srams)

    # zero-delay netlist simulation with unique random start values, as sign-off's own runs
    command = [need_tool("verilator"), "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-j", "4", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "arendal_ogc_tb", "--Mdir", os.path.join(out, "obj"), "-o", "netlist_tb"] + sources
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
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) " + NUMBER + "$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics of a routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--binning-max-pct", type=float, default=35.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="take the power reports of an earlier run in --out")
    options = parser.parse_args()

    results = {}
    windows = {}
    try:
        layout_def = need_file(options.layout_def, "layout DEF")
        if options.spef:
            need_file(options.spef, "extracted parasitics")
        os.makedirs(options.out, exist_ok=True)
        with open("design.json") as handle:
            period = json.load(handle)["clocks"][0]["period_ns"]

        if options.reuse:
            with open(need_file(os.path.join(options.out, "windows.json"), "windows of the earlier run")) as handle:
                windows = json.load(handle)
            for test, _, _ in RUNS:
                results[test] = parse_power(os.path.join(options.out, f"{test}.power.log"))
        else:
            netlist = write_netlist(layout_def, options.out, options.threads)
            binary = build_simulation(netlist, options.out)
            for test, start_name, end_name in RUNS:
                figures = figures_of(binary, test, period, options.out)
                if start_name not in figures or end_name not in figures:
                    raise CheckError(f"{test}: the bench printed no {start_name} or {end_name}")
                start_ns, end_ns = figures[start_name], figures[end_name]
                if end_ns <= start_ns:
                    raise CheckError(f"{test}: empty window {start_ns} to {end_ns} ns")
                windows[test] = [start_ns, end_ns]
                saif = activity(binary, test, period, start_ns, end_ns, options.out)
                results[test] = power_of(test, saif, layout_def, options.spef, options.out, options.threads)
            with open(os.path.join(options.out, "windows.json"), "w") as handle:
                json.dump(windows, handle)
    except CheckError as error:
        print(f"power check: FAIL, {error}")
        return 1

    kinds = {result["parasitics"] for result in results.values()}
    source = "routed netlist with extracted parasitics" if kinds == {"extracted"} else \
        "placed netlist with estimated parasitics (estimate)"
    print(f"power check: standard cells at slow 1.08 V 125 C, {source}, {layout_def}")
    print(f"  {'run':<9} {'window_ns':>21} {'internal_mw':>12} {'switching_mw':>13} {'leakage_mw':>11} "
          f"{'total_mw':>9} {'annotated':>10}")
    rows = []
    for test, _, _ in RUNS:
        result = results[test]
        start_ns, end_ns = windows[test]
        print(f"  {test:<9} {start_ns:>10.1f}-{end_ns:<10.1f} {result['internal']:>12.4f} {result['switching']:>13.4f} "
              f"{result['leakage']:>11.4f} {result['total']:>9.4f} {result['annotated_pct']:>9.1f}%")
        rows.append([test, start_ns, end_ns, result["internal"], result["switching"], result["leakage"],
                     result["total"], result["macro"], result["annotated_pct"], result["parasitics"]])
    with open(os.path.join(options.out, "power.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "start_ns", "end_ns", "internal_mw", "switching_mw", "leakage_mw", "cells_mw",
                         "macro_mw", "annotated_pct", "parasitics"])
        writer.writerows(rows)

    faults = []
    for test in results:
        if results[test]["annotated_pct"] < options.min_annotated_pct:
            faults.append(f"{test}: activity annotated on {results[test]['annotated_pct']:.1f}% of the netlist, "
                          f"{options.min_annotated_pct}% needed")
    full = results["workload"]["total"]
    if full <= 0:
        faults.append("the workload's standard-cell power is not positive")
        full = float("nan")
    for test, limit in (("idle", options.idle_max_pct), ("binning", options.binning_max_pct)):
        ratio = 100.0 * results[test]["total"] / full
        verdict = "met" if ratio <= limit else "exceeded"
        print(f"  ratio {test}/workload {ratio:.2f}% (limit {limit}%) {verdict}")
        if not ratio <= limit:
            faults.append(f"{test}/workload is {ratio:.2f}%, over the limit of {limit}%")

    for fault in faults:
        print(f"power check: {fault}")
    if faults:
        print(f"power check: FAIL, {len(faults)} faults")
        return 1
    print("power check: PASS" + ("" if kinds == {"extracted"} else " (estimate, on the placed netlist)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
