#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MONITOR = re.compile(r"^macro-window: (\S+)\.u_window_monitor cycles (\d+) reads (\d+) writes (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) ([-+\d.eE]+)$")


def fail(message):
    sys.exit(f"macro load: FAIL, {message}")


def clock_energies(liberty):
    with open(liberty) as handle:
        text = handle.read()
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{(.*?)\n\s*bus\s*\(", text, re.S)
    if not clock:
        fail(f"no A_CLK pin in {liberty}")
    energies = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                                 clock.group(1)):
        energies[" ".join(when.split())] = float(rise)
    read = energies.get("A_MEN & !A_WEN & A_REN")
    write = energies.get("A_MEN & A_WEN & !A_REN")
    if read is None or write is None:
        fail(f"no read or write energy on A_CLK in {liberty}")
    return read, write


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--source", default=".", help="folder of the design.json whose bench runs")
    options = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    liberty = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", f"{MASTER}_slow_1p08V_125C.lib")
    if not os.path.isfile(liberty):
        fail(f"{liberty} is missing")
    read_pj, write_pj = clock_energies(liberty)

    with open(os.path.join(options.source, "design.json")) as handle:
        period = json.load(handle)["clocks"][0]["period_ns"]

    # testbench with the window monitor on every 512 x 64 macro
    os.makedirs(options.out, exist_ok=True)
    files = os.path.join(options.out, "files.f")
    with open(files, "w") as handle:
        command = [sys.executable, "scripts/design_files.py", "--source", options.source,
                   "--extra", "scripts/macro_window_monitor.sv"]
        if subprocess.run(command, stdout=handle).returncode != 0:
            fail("no source list")
    with open(os.path.join(options.out, "build.log"), "w") as log:
        result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "-j", "4",
                                 "--top-module", "arendal_ogc_tb", "--Mdir", os.path.join(options.out, "obj"),
                                 "-o", "arendal_ogc_tb", "-f", files], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the testbench did not build, see {options.out}/build.log")
    binary = os.path.join(options.out, "obj", "arendal_ogc_tb")

    def run(name, extra):
        log_path = os.path.join(options.out, f"{name}.log")
        with open(log_path, "w") as log:
            code = subprocess.run([binary, f"+test={options.test}", f"+period_ns={period}"] + extra,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        with open(log_path) as log:
            lines = log.read().splitlines()
        if code != 0 or "BENCH PASS" not in lines:
            fail(f"the {options.test} run did not end in BENCH PASS, see {log_path}")
        return lines

    # window from a first run, counts from a second
    figures = {}
    for line in run("figures", []):
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "load_start_ns" not in figures or "load_end_ns" not in figures:
        fail("the bench printed no load window")
    start_ns, end_ns = figures["load_start_ns"], figures["load_end_ns"]
    lines = run("window", [f"+count_start_ns={start_ns}", f"+count_end_ns={end_ns}"])

    macros = {}
    for line in lines:
        if line.startswith("macro-window:"):
            match = MONITOR.match(line)
            if not match:
                fail(f"unparsed monitor line: {line}")
            macros[match.group(1).split(".", 1)[1]] = [int(value) for value in match.groups()[1:]]
    if len(macros) != 12:
        fail(f"{len(macros)} macros of {MASTER} reported, 12 expected")
    moments = {path: counts for path, counts in macros.items() if "u_moments" in path}
    if len(moments) != 4:
        fail(f"{len(moments)} moment slices found, 4 expected")

    window_ns = end_ns - start_ns
    print(f"macro load: {options.test} run, load window {start_ns:.1f} to {end_ns:.1f} ns "
          f"({window_ns / period:.0f} cycles of {period} ns)")
    print(f"macro load: {MASTER} slow 1.08 V 125 C, read {read_pj} pJ, write {write_pj} pJ per access")
    print(f"  {'macro':<36} {'cycles':>7} {'reads':>7} {'writes':>7} {'duty':>7} {'idle':>7} {'added_mw':>9}")
    added = {}
    for path, (cycles, reads, writes) in sorted(macros.items()):
        idle = cycles - reads - writes
        # an idle cycle is charged a write, the dearer of the two accesses that a busy slice alternates
        added_mw = idle * write_pj * 1e-12 / (window_ns * 1e-9) * 1e3
        if path in moments:
            added[path] = added_mw
        print(f"  {path:<36} {cycles:>7} {reads:>7} {writes:>7} {100.0 * (reads + writes) / cycles:>6.1f}% "
              f"{idle:>7} {added_mw if path in moments else 0.0:>9.3f}")
    figure = max(added.values())
    print(f"macro load: power.macro_mw.{MASTER} = {figure:.2f} "
          f"(largest moment slice; total added to the 12 instances {12 * figure:.1f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
