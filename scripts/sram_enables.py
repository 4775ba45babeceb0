#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import subprocess
import sys

MONITOR = re.compile(r"^sram-monitor: (\S+)\.u_sram_monitor accesses (\d+) enabled (\d+) "
                     r"idle_enabled (\d+) scan_enabled (\d+)$")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build(out, replacements):
    files = os.path.join(out, "files.f")
    command = [sys.executable, "scripts/design_files.py", "--extra", "tb/ogc_sram_monitor.sv"]
    for replacement in replacements:
        command += ["--replace", replacement]
    with open(files, "w") as handle:
        if subprocess.run(command, stdout=handle).returncode != 0:
            sys.exit("sram enable check: no source list")

    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            result = subprocess.run(
                ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "-j", "4",
                 "--top-module", "arendal_ogc_tb", "--Mdir", os.path.join(out, "obj"),
                 "-o", "arendal_ogc_tb", "-f", files],
                stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            sys.exit("sram enable check: verilator is not on PATH")
    if result.returncode != 0:
        sys.exit(f"sram enable check: the testbench did not build, see {out}/build.log")
    return os.path.join(out, "obj", "arendal_ogc_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--macros", type=int, default=14, help="macro instances expected in every run")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    with open("design.json") as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    binary = build(options.out, options.replace)

    faults = []
    rows = []
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        arguments = plusargs.split() + [f"+period_ns={period}"]
        log_path = os.path.join(options.out, name.replace(",", "_") + ".log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([binary] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=300)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        with open(log_path) as log:
            lines = log.read().splitlines()

        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(bench_lines):
            faults.append(f"{name}: the run did not end in BENCH PASS (exit {code}), see {log_path}")

        macros = {}
        for line in lines:
            if not line.startswith("sram-monitor:"):
                continue
            match = MONITOR.match(line)
            if not match:
                faults.append(f"{name}: unparsed monitor line: {line}")
                continue
            path = match.group(1).split(".", 1)[1]
            macros[path] = [int(value) for value in match.groups()[1:]]
        if len(macros) != options.macros:
            faults.append(f"{name}: {len(macros)} macros reported, {options.macros} expected")

        for path, (accesses, enabled, idle_enabled, scan_enabled) in sorted(macros.items()):
            rows.append([name, path, accesses, enabled, idle_enabled, scan_enabled])
            if idle_enabled:
                faults.append(f"{name}: {path} enabled without an access in {idle_enabled} cycles")
            if scan_enabled:
                faults.append(f"{name}: {path} enabled in {scan_enabled} cycles with scan_mode 1")

    header = ["run", "macro", "accesses", "enabled", "idle_enabled", "scan_enabled"]
    with open(os.path.join(options.out, "sram_enables.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)

    width = max([len(row[1]) for row in rows] + [5])
    current = None
    for row in rows:
        if row[0] != current:
            current = row[0]
            print(f"run {current}")
            print(f"  {'macro':<{width}} {'accesses':>9} {'enabled':>9} {'idle':>6} {'scan':>6}")
        print(f"  {row[1]:<{width}} {row[2]:>9} {row[3]:>9} {row[4]:>6} {row[5]:>6}")

    for fault in faults:
        print(f"sram enable check: {fault}")
    if faults:
        print(f"sram enable check: FAIL, {len(faults)} faults")
        return 1
    print(f"sram enable check: {len(design['bench']['plusargs'])} runs, {options.macros} macros, "
          "no enable without an access and none in scan mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
