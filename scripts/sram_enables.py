#!/usr/bin/env python3

import argparse
import csv
import os
import re
import subprocess
import sys

import power_ratios
from design_files import defines, read_design

MONITOR = re.compile(r"^sram-monitor: (\S+?)\s*\.u_sram_monitor accesses (\d+) enabled (\d+) "
                     r"idle_enabled (\d+) scan_enabled (\d+) reads (\d+) writes (\d+) unknown (\d+) "
                     r"scan_edges (\d+) before_reset (\d+)$")
FIELDS = ["accesses", "enabled", "idle_enabled", "scan_enabled", "reads", "writes", "unknown", "scan_edges",
          "before_reset"]

# the workload with scan_mode raised during labeling; its bench cannot pass
SCAN_RUN = "+test=workload +scan_mode_from_ns=150000 +scan_mode_hold_ns=20000"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+scan_mode_hold"))


def macro_name(path):
    # the netlist escapes its flattened names
    path = path.replace("\\", "").replace(" ", "")
    return path.split(".", 1)[1] if path.startswith("arendal_ogc_tb.") else path


def monitor(source):
    return os.path.join(source, "tb", "ogc_sram_monitor.sv")


def build_rtl(out, source, replacements):
    files = os.path.join(out, "files.f")
    command = [sys.executable, "scripts/design_files.py", "--source", source, "--extra", monitor(source)]
    for replacement in replacements:
        command += ["--replace", replacement]
    with open(files, "w") as handle:
        if subprocess.run(command, stdout=handle).returncode != 0:
            sys.exit("sram enable check: no source list")
    with open(files) as handle:
        sources = handle.read().split()
    return build(out, ["-DFUNCTIONAL"], sources)


def build_netlist(out, source, netlist):
    kit, _ = power_ratios.kit_paths()
    cells = power_ratios.write_cell_models(out)
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", master + ".v") for master in power_ratios.SRAM_MASTERS]
    srams.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    design = read_design(source)
    power_ratios.check_models(netlist, [cells, "scripts/clock_gate_model.v"] + srams)
    sources = [netlist, cells, "scripts/clock_gate_model.v"] + srams + design["bench"]["files"] + [monitor(source)]
    return build(out, ["--x-initial", "unique", "--x-assign", "unique", "-Wno-lint"] + defines(design), sources)


def build(out, flags, sources):
    for path in sources:
        if not path.startswith("+define+") and not os.path.isfile(path):
            sys.exit(f"sram enable check: {path} is missing")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4"] + flags + \
        ["--top-module", "arendal_ogc_tb", "--Mdir", os.path.join(out, "obj"), "-o", "arendal_ogc_tb"] + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            sys.exit("sram enable check: verilator is not on PATH")
    if result.returncode != 0:
        sys.exit(f"sram enable check: the testbench did not build, see {out}/build.log")
    return os.path.join(out, "obj", "arendal_ogc_tb")


def read_reference(path):
    counts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            counts[(row["run"], row["macro"])] = (int(row["reads"]), int(row["writes"]))
    if not counts:
        sys.exit(f"sram enable check: the reference {path} holds no rows")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default=".", help="folder of the design.json, bench and monitor")
    parser.add_argument("--replace", action="append", default=[], help="an RTL file replaced for a damaged run")
    parser.add_argument("--def", dest="layout_def", help="run on the netlist of this layout")
    parser.add_argument("--netlist", help="run on this netlist")
    parser.add_argument("--reference", help="the RTL run's table, whose reads and writes the netlist must repeat")
    parser.add_argument("--macros", type=int, default=14, help="macro instances expected in every run")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    design = read_design(options.source)
    period = design["clocks"][0]["period_ns"]

    reference = read_reference(options.reference) if options.reference else None
    try:
        if options.layout_def:
            netlist = power_ratios.write_netlist(power_ratios.need_file(options.layout_def, "layout DEF"),
                                                 options.out, options.threads)
            source = f"netlist of {options.layout_def}"
            binary = build_netlist(options.out, options.source, netlist)
        elif options.netlist:
            source = f"netlist {options.netlist}"
            binary = build_netlist(options.out, options.source, power_ratios.need_file(options.netlist, "netlist"))
        else:
            source = "RTL"
            binary = build_rtl(options.out, options.source, options.replace)
    except power_ratios.CheckError as error:
        sys.exit(f"sram enable check: FAIL, {error}")
    random_start = [] if source == "RTL" else ["+verilator+rand+reset+2"]

    faults = []
    rows = []
    runs = design["bench"]["plusargs"] + [SCAN_RUN]
    for plusargs in runs:
        name = run_name(plusargs)
        scan_run = plusargs == SCAN_RUN
        arguments = plusargs.split() + [f"+period_ns={period}"] + random_start
        log_path = os.path.join(options.out, name.replace(",", "_").replace("=", "_") + ".log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([binary] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=600)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        with open(log_path) as log:
            lines = log.read().splitlines()

        if scan_run:
            if code != 0 or not any(line.startswith("sram-monitor: scan_mode window ends") for line in lines):
                faults.append(f"{name}: the scan run did not reach the end of its window (exit {code}), see {log_path}")
        else:
            bench_lines = [line for line in lines if line.startswith("BENCH ")]
            if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(bench_lines):
                faults.append(f"{name}: the run did not end in BENCH PASS (exit {code}), see {log_path}")

        macros = {}
        for line in lines:
            if not line.startswith("sram-monitor:") or line.startswith("sram-monitor: scan_mode "):
                continue
            match = MONITOR.match(line)
            if not match:
                faults.append(f"{name}: unparsed monitor line: {line}")
                continue
            macros[macro_name(match.group(1))] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))
        if len(macros) != options.macros:
            faults.append(f"{name}: {len(macros)} macros reported, {options.macros} expected")

        for path, counts in sorted(macros.items()):
            rows.append([name, path] + [counts[field] for field in FIELDS])
            if counts["idle_enabled"]:
                faults.append(f"{name}: {path} enabled without an access in {counts['idle_enabled']} cycles")
            if counts["scan_enabled"]:
                faults.append(f"{name}: {path} enabled in {counts['scan_enabled']} cycles with scan_mode 1")
            if counts["unknown"]:
                faults.append(f"{name}: {path} has an unknown enable at {counts['unknown']} clock edges")
            if scan_run and counts["scan_edges"] == 0:
                faults.append(f"{name}: {path} saw no clock edge with scan_mode 1")
            if reference is not None:
                expected = reference.get((name, path))
                if expected is None:
                    faults.append(f"{name}: {path} is not in the reference {options.reference}")
                elif expected != (counts["reads"], counts["writes"]):
                    faults.append(f"{name}: {path} made {counts['reads']} reads and {counts['writes']} writes, "
                                  f"the RTL {expected[0]} and {expected[1]}")

    with open(os.path.join(options.out, "sram_enables.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "macro"] + FIELDS)
        writer.writerows(rows)

    width = max([len(row[1]) for row in rows] + [5])
    current = None
    for row in rows:
        if row[0] != current:
            current = row[0]
            print(f"run {current}")
            print(f"  {'macro':<{width}} {'reads':>7} {'writes':>7} {'enabled':>8} {'idle':>5} {'scan':>5} "
                  f"{'unknown':>8} {'scan_edges':>10} {'before_reset':>12}")
        values = dict(zip(FIELDS, row[2:]))
        print(f"  {row[1]:<{width}} {values['reads']:>7} {values['writes']:>7} {values['enabled']:>8} "
              f"{values['idle_enabled']:>5} {values['scan_enabled']:>5} {values['unknown']:>8} {values['scan_edges']:>10} "
              f"{values['before_reset']:>12}")

    for fault in faults:
        print(f"sram enable check: {fault}")
    if faults:
        print(f"sram enable check: FAIL, {len(faults)} faults on the {source}")
        return 1
    compared = ", reads and writes equal to the RTL's" if reference is not None else ""
    print(f"sram enable check: PASS on the {source}, {len(runs)} runs, {options.macros} macros, "
          f"no enable without an access, none with scan_mode 1{compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
