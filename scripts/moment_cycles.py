#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import power_ratios
from power_ratios import CheckError, cell_pins, need_file, need_tool, parse_power, read_saif_pins, run_logged
from power_split import parse_instances

MOMENT_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCOPE = "arendal_ogc_tb.dut"
CLOCK = "clk_core"
CLASSES = ["busy", "idle"]
TOLERANCE_PCT = 0.1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def run_period(power_dir):
    with open(need_file(os.path.join(power_dir, "workload.log"), "log of the power check's workload run")) as handle:
        match = re.search(r"^run workload seed \d+, clk_core ([\d.]+) ns.*$", handle.read(), re.M)
    if not match:
        raise CheckError(f"no run line in {power_dir}/workload.log")
    return match.group(0), float(match.group(1))


# the moment macros and the nets on their enable pins, flag pin first
def moment_macros(netlist, pins):
    connections = cell_pins(netlist)
    with open(netlist) as handle:
        masters = dict((name.lstrip("\\"), master) for master, name in
                       re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", handle.read(), re.M))
    macros = sorted(name for name, master in masters.items() if master == MOMENT_MASTER and "u_moments" in name)
    if len(macros) != 4:
        raise CheckError(f"{len(macros)} moment macros of {MOMENT_MASTER} in {netlist}, 4 expected")
    found = {(instance, name): net for instance, name, net in connections if instance in macros and name in pins}
    missing = [f"{macro}/{pin}" for pin in pins for macro in macros if (macro, pin) not in found]
    if missing:
        raise CheckError(f"no net on {missing[0]}")
    return macros, [found[(macro, pin)] for pin in pins for macro in macros], connections


def splitter(out):
    binary = os.path.join(out, "vcd_cycles")
    source = "scripts/vcd_cycles.cpp"
    if not os.path.isfile(binary) or os.path.getmtime(binary) < os.path.getmtime(source):
        run_logged([need_tool("g++"), "-O2", "-std=c++17", "-o", binary, source], os.path.join(out, "vcd_cycles.log"),
                   "build of the dump splitter")
    return binary


# runs the simulation into a pipe that the splitter reads, so the dump never lands on disk
def split_run(command, plusarg, log_path, split_command, out, name):
    fifo = os.path.join(out, f"{name}.vcd")
    if os.path.exists(fifo):
        os.remove(fifo)
    os.mkfifo(fifo)
    split_log = os.path.join(out, f"{name}.split.log")

    # the splitter opens the pipe itself through the shell, so that neither side blocks the other on open
    with open(split_log, "w") as log:
        reader = subprocess.Popen(["sh", "-c", 'exec "$0" "$@" < "$FIFO"'] + split_command, stdout=log,
                                  stderr=subprocess.STDOUT, env=dict(os.environ, FIFO=fifo))
        try:
            text = run_logged(command + [plusarg + fifo], log_path, f"{name} run", timeout=3600)
        except CheckError:
            reader.kill()
            raise
        finally:
            try:
                reader.wait(timeout=600)
            except subprocess.TimeoutExpired:
                reader.kill()
                raise CheckError(f"the dump splitter of {name} did not finish, see {split_log}")
            finally:
                os.remove(fifo)
    if reader.returncode != 0:
        with open(split_log) as handle:
            raise CheckError(f"the dump splitter of {name} failed: {handle.read().strip()}")
    return text.splitlines()


def read_split(path):
    summary = {}
    nets = {}
    with open(need_file(path, "split activity")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 14:
                values = [int(value) for value in fields[2:]]
                nets[fields[1]] = {"busy": values[0:5], "idle": values[5:10], "outside": values[10],
                                   "window": values[11]}
            elif len(fields) == 2:
                summary[fields[0]] = fields[1]
            else:
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
    for key in ("timescale", "cycles", "busy_cycles", "busy_time", "idle_time", "first_edge", "close_edge"):
        if key not in summary:
            raise CheckError(f"no {key} in {path}")
    if summary["timescale"] != "1ps":
        raise CheckError(f"the dump's time unit is {summary['timescale']}, 1ps expected")
    return summary, nets


def read_cycles(path, count):
    masks = []
    with open(need_file(path, "cycle flags")) as handle:
        for line in handle:
            _, mask = line.split()
            masks.append(int(mask))
    if len(masks) != count:
        raise CheckError(f"{path} holds {len(masks)} cycles, {count} expected")
    return masks


# Pins of the power check's window SAIF, each with the dump's name for it: the cell's own pin where
# the dump holds the cells, else the net that the netlist connects to it.
def pin_nets(template, connections):
    nets_of = {(instance, pin): net for instance, pin, net in connections} if connections else None
    pins = read_saif_pins(template)
    mapped = {}
    for (instance, pin) in pins:
        key = (unescape(instance), unescape(pin))
        if not instance:
            mapped[(instance, pin)] = key[1]
        elif nets_of is None:
            mapped[(instance, pin)] = f"{key[0]}/{key[1]}"
        elif key in nets_of:
            mapped[(instance, pin)] = nets_of[key]
        else:
            raise CheckError(f"{key[0]}/{key[1]} of {template} has no net in the netlist")
    return pins, mapped


def write_saifs(template, connections, split, summary, out):
    pins, mapped = pin_nets(template, connections)
    durations = {"busy": int(summary["busy_time"]), "idle": int(summary["idle_time"])}
    missing = sorted({net for net in mapped.values() if net not in split})
    if missing:
        raise CheckError(f"{len(missing)} pins of the window SAIF are not in the dump, first {missing[0]}")

    # toggles of the power check's window against those of the same span of the dump, and of the cycles
    differ = []
    toggles = {"check": 0, "window": 0, "cycles": 0}
    for key, net in mapped.items():
        toggles["check"] += pins[key][5]
        toggles["window"] += split[net]["window"]
        toggles["cycles"] += split[net]["busy"][4] + split[net]["idle"][4]
        if pins[key][5] != split[net]["window"]:
            differ.append((abs(pins[key][5] - split[net]["window"]), key, pins[key][5], split[net]["window"]))
    differ.sort(reverse=True)

    paths = {}
    for name in CLASSES:
        instances = {}
        for (instance, pin), net in mapped.items():
            low, high, unknown, floating, count = split[net][name]
            if low + high + unknown + floating != durations[name]:
                raise CheckError(f"{instance}/{pin}: its {name} states add up to {low + high + unknown + floating} ps, "
                                 f"not {durations[name]} ps")
            instances.setdefault(instance, []).append(
                f"({pin} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB 0) (TC {count}))")
        path = os.path.join(out, f"{name}.saif")
        with open(path, "w") as handle:
            handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
            handle.write(f"(DURATION {durations[name]})\n(INSTANCE arendal_ogc_tb\n(INSTANCE dut\n")
            handle.write("(NET\n" + "\n".join(instances.pop("", [])) + "\n)\n")
            for instance, lines in instances.items():
                handle.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
            handle.write(")\n)\n)\n")
        paths[name] = path
    return paths, toggles, differ, len(mapped)


def instance_power(name, saif, options, out, threads):
    env = dict(os.environ, POWER_THREADS=str(threads), POWER_DEF=options.layout_def, POWER_SPEF=options.spef,
               POWER_SCOPE="arendal_ogc_tb/dut", POWER_SAIF=saif, CYCLE_REPORT=os.path.join(out, f"{name}.cells.rpt"))
    log_path = os.path.join(out, f"{name}.power.log")
    run_logged([need_tool("openroad"), "-threads", str(threads), "-exit", "scripts/moment_cycles.tcl"],
               log_path, f"per-instance power of {name}", env=env)
    return log_path


def read_power(name, out, units):
    log_path = os.path.join(out, f"{name}.power.log")
    groups = parse_power(log_path)
    with open(log_path) as handle:
        match = re.search(r"^cycle cells: (\d+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"no cell count in {log_path}")
    cells = parse_instances(os.path.join(out, f"{name}.cells.rpt"), int(match.group(1)))
    unknown = [cell for cell, power in cells.items() if cell not in units and power[3] != 0.0]
    if unknown:
        raise CheckError(f"{name}: {len(unknown)} instances with power have no unit, such as {unknown[0]}")
    absent = [cell for cell in units if cell not in cells]
    if absent:
        raise CheckError(f"{name}: {len(absent)} cells of the unit list have no power line, such as {absent[0]}")
    sums = {"moments": 0.0, "rest": 0.0}
    for cell, power in cells.items():
        if cell in units and units[cell][1] != "macro":
            sums["moments" if units[cell][0] == "moments" else "rest"] += power[3]
    return {"moments": sums["moments"], "rest": sums["rest"], "cells": sums["moments"] + sums["rest"],
            "group": groups["total"], "annotated_pct": groups["annotated_pct"]}


def read_units(path):
    units = {}
    with open(need_file(path, "unit of every cell")) as handle:
        for row in csv.DictReader(handle):
            units[row["instance"]] = (row["unit"], row["kind"])
    if not any(unit == "moments" for unit, _ in units.values()):
        raise CheckError(f"no cell of the moments unit in {path}")
    return units


def split_command(out, window, flag_nets, extra):
    start_ps, end_ps = round(window[0] * 1000), round(window[1] * 1000)
    command = [splitter(out), "--scope", SCOPE, "--clock", CLOCK, "--from", str(start_ps), "--to", str(end_ps),
               "--window", str(start_ps), str(end_ps), "--out", os.path.join(out, "nets.tsv"),
               "--cycles", os.path.join(out, "cycles.tsv")] + extra
    for index, net in enumerate(flag_nets):
        command += ["--flag" if index < 4 else "--also", net]
    return command


def zero_delay(options, window, period, run_line, out):
    netlist = need_file(os.path.join(options.power_dir, "netlist.v"), "netlist of the power check")
    macros, flag_nets, _ = moment_macros(netlist, [options.flag_pin, "A_WEN", "A_REN"])
    start_ns, end_ns = window
    binary = os.path.join(options.build or out, "obj", "netlist_tb")
    if options.build:
        need_file(binary, "simulation build of an earlier run")
    elif not options.reuse or not os.path.isfile(binary):
        power_ratios.build_simulation(netlist, out, trace="--trace")
    plusargs = ["+test=workload", f"+period_ns={period}", "+verilator+rand+reset+2"]

    # a whole run first, which must pass and print the power check's window
    lines = run_logged([binary] + plusargs, os.path.join(out, "workload.log"), "workload run").splitlines()
    if "BENCH PASS" not in lines:
        raise CheckError(f"the workload run did not end in BENCH PASS, see {out}/workload.log")
    if run_line not in lines:
        raise CheckError(f"the workload run's first line differs from the power check's, see {out}/workload.log")
    figures = power_ratios.figures_in(lines)
    if [figures.get("load_start_ns"), figures.get("load_end_ns")] != [start_ns, end_ns]:
        raise CheckError(f"the run's window is {figures.get('load_start_ns')} to {figures.get('load_end_ns')} ns, "
                         f"the power check's {start_ns} to {end_ns} ns")

    # The build and the dump module are the power check's, with a value change dump in place of its SAIF.
    # Another module bound into the bench moves the random start values of the netlist, so none is added.
    # The dump runs from time 0 past the edge that closes the window's last cycle.
    command = [binary] + plusargs + [f"+dump_end_ns={end_ns + 1.25 * period}"]
    lines = split_run(command, "+saif=", os.path.join(out, "window.log"),
                      split_command(out, window, flag_nets, ["--cells", "1"]), out, "window")
    if not any(line.startswith("power dump: stopped at") for line in lines):
        raise CheckError(f"the window run did not stop at the dump's end, see {out}/window.log")
    return finish_activity(out, macros, None, os.path.join(options.power_dir, "workload.saif"), window, period, options)


def timed(options, window, period, zero_out, out):
    timed_dir = os.path.join(options.power_dir, "timed")
    netlist = need_file(os.path.join(timed_dir, "netlist.v"), "netlist of the timed power check")
    sdf = need_file(os.path.join(timed_dir, f"{options.timed_corner}.sdf"), "SDF of the timed power check")
    macros, flag_nets, connections = moment_macros(netlist, [options.flag_pin, "A_WEN", "A_REN"])
    start_ns, end_ns = window
    files = power_ratios.timed_sources(netlist, out)
    with open(files, "a") as handle:
        handle.write(os.path.abspath("scripts/window_dump.sv") + "\n")
    command = power_ratios.shlex.split(options.timed_simulator) + [
        "--sources", files, "--root", "arendal_ogc_tb", "--delays", f"{power_ratios.TIMED_SCOPE}={sdf}",
        "--random-start", "1", "+test=workload", f"+period_ns={period}",
        f"+vcd_start_ns={start_ns - period / 4}", f"+vcd_end_ns={end_ns + 2.25 * period}"]

    # The cycles keep the zero-delay run's flags: the bench edges are the same, and the macros' enables
    # settle in the timed run well after the edges that the flags belong to.
    extra = ["--flags", os.path.join(zero_out, "cycles.tsv"), "--offset", str(round(options.timed_offset_ns * 1000))]
    lines = split_run(command, "+vcd=", os.path.join(out, "window.log"), split_command(out, window, flag_nets, extra),
                      out, "window")
    if not any(line.startswith("window dump: stopped at") for line in lines):
        raise CheckError(f"the window run did not stop at the dump's end, see {out}/window.log")
    return finish_activity(out, macros, connections, os.path.join(timed_dir, "workload.saif"), window, period, options)


def finish_activity(out, macros, connections, template, window, period, options):
    summary, nets = read_split(os.path.join(out, "nets.tsv"))
    cycles = int(summary["cycles"])
    if cycles != round((window[1] - window[0]) / period):
        raise CheckError(f"the dump holds {cycles} cycles, the window {(window[1] - window[0]) / period:.1f}")
    masks = read_cycles(os.path.join(out, "cycles.tsv"), cycles)
    slices = []
    for index, macro in enumerate(macros):
        enabled = [mask for mask in masks if mask >> index & 1]
        writes = sum(1 for mask in enabled if mask >> (4 + index) & 1)
        reads = sum(1 for mask in enabled if not mask >> (4 + index) & 1 and mask >> (8 + index) & 1)
        slices.append({"macro": macro, "busy": len(enabled), "reads": reads, "writes": writes})
    paths, toggles, differ, pin_count = write_saifs(template, connections, nets, summary, out)
    return {"summary": summary, "slices": slices, "saifs": paths, "toggles": toggles, "differ": differ,
            "pins": pin_count, "template": template, "period": period, "flag_pin": options.flag_pin}


def price(options, activity, units, out):
    saifs = dict(activity["saifs"], window=activity["template"])
    share = max(1, options.threads // 3)
    if not options.reuse_power:
        with ThreadPoolExecutor(max_workers=3) as pool:
            jobs = [pool.submit(instance_power, name, saif, options, out, share) for name, saif in saifs.items()]
            for job in jobs:
                job.result()
    return {name: read_power(name, out, units) for name in saifs}


def report(label, activity, power, check_mw, options):
    summary = activity["summary"]
    cycles, busy_cycles = int(summary["cycles"]), int(summary["busy_cycles"])
    busy_ps, idle_ps = int(summary["busy_time"]), int(summary["idle_time"])
    period = activity["period"]
    faults = []

    offset = int(summary.get("offset", 0)) / 1000
    print(f"moment cycles, {label}: {cycles} cycles of {period} ns from {int(summary['first_edge']) / 1000:.4f} ns"
          + (f" plus {offset} ns" if offset else "") + f", busy {busy_cycles}, idle {cycles - busy_cycles}")
    if "own_masks_differ" in summary:
        print(f"  flags of the zero-delay run; the enables of this run at the bench's clk_core edges differ from "
              f"them in {summary['own_masks_differ']} cycles")
    for entry in activity["slices"]:
        accesses = entry["reads"] + entry["writes"]
        print(f"  {entry['macro']}: {activity['flag_pin']} high at {entry['busy']} edges, idle {cycles - entry['busy']}; "
              f"{entry['reads']} reads, {entry['writes']} writes")
        if activity["flag_pin"] == "A_MEN" and entry["busy"] != accesses:
            faults.append(f"{label}: {entry['macro']} is enabled at {entry['busy']} edges but makes {accesses} accesses")
    if busy_cycles == 0 or busy_cycles == cycles:
        faults.append(f"{label}: {busy_cycles} of {cycles} cycles are busy, so one of the two SAIFs is empty")
    expected_ps = round(cycles * period * 1000)
    if abs(busy_ps + idle_ps - expected_ps) > cycles:
        faults.append(f"{label}: the cycles span {busy_ps + idle_ps} ps, {expected_ps} ps expected")

    # The power check's window runs from one printed time to another, the cycles from edge to edge, so
    # the two spans differ by less than a cycle at either end.
    toggles = activity["toggles"]
    differ = activity["differ"]
    print(f"  pins {activity['pins']}: toggles {toggles['check']} in {activity['template']}, {toggles['window']} in "
          f"the same span of the dump ({len(differ)} pins differ" +
          (f", most {differ[0][1][0]}/{differ[0][1][1]} {differ[0][2]} against {differ[0][3]})" if differ else ")") +
          f", {toggles['cycles']} in the busy and idle SAIFs")
    for name in ("window", "cycles"):
        toggle_pct = 100.0 * (toggles[name] - toggles["check"]) / max(1, toggles["check"])
        if not abs(toggle_pct) <= TOLERANCE_PCT:
            faults.append(f"{label}: the dump's {name} holds {toggle_pct:+.3f}% of the power check's toggles "
                          f"(limit {TOLERANCE_PCT}%)")

    if not power:
        return faults, None
    busy, idle, window = power["busy"], power["idle"], power["window"]
    for name in ("busy", "idle", "window"):
        if power[name]["annotated_pct"] < options.min_annotated_pct:
            faults.append(f"{label} {name}: activity annotated on {power[name]['annotated_pct']:.2f}% of the netlist")

    def weighted(part):
        return (busy[part] * busy_ps + idle[part] * idle_ps) / (busy_ps + idle_ps)

    total = weighted("cells")
    error_pct = 100.0 * (total - check_mw) / check_mw
    window_pct = 100.0 * (window["cells"] - check_mw) / check_mw
    print(f"  busy x {busy_ps / 1000:.1f} ns + idle x {idle_ps / 1000:.1f} ns, summed cell by cell: {total:.4f} mW "
          f"over the window, power check {check_mw:.4f} mW ({error_pct:+.4f}%, limit {TOLERANCE_PCT}%); the window "
          f"SAIF cell by cell {window['cells']:.4f} mW ({window_pct:+.4f}%)")
    if not abs(error_pct) <= TOLERANCE_PCT:
        faults.append(f"{label}: busy and idle add up to {total:.4f} mW, {error_pct:+.3f}% off the power check's "
                      f"{check_mw:.4f} mW (limit {TOLERANCE_PCT}%)")
    if not abs(window_pct) <= TOLERANCE_PCT:
        faults.append(f"{label}: the window SAIF gives {window['cells']:.4f} mW cell by cell, {window_pct:+.3f}% off "
                      f"the power check's {check_mw:.4f} mW")

    estimate = check_mw + busy["moments"] - window["moments"]
    print(f"  {'mW':<24} {'busy':>9} {'idle':>9} {'window':>9} {'weighted':>9}")
    for part, name in (("moments", "moment unit cells"), ("rest", "rest of the block"), ("cells", "all standard cells")):
        print(f"  {name:<24} {busy[part]:>9.4f} {idle[part]:>9.4f} {window[part]:>9.4f} {weighted(part):>9.4f}")
    print(f"  full load with the moment unit's cells busy in every cycle (estimate): {check_mw:.4f} + "
          f"({busy['moments']:.4f} - {window['moments']:.4f}) = {estimate:.4f} mW")
    row = {"activity": label, "period_ns": period, "cycles": cycles, "busy_cycles": busy_cycles,
           "idle_cycles": cycles - busy_cycles, "busy_ns": busy_ps / 1000, "idle_ns": idle_ps / 1000,
           "moments_busy_mw": busy["moments"], "moments_idle_mw": idle["moments"], "moments_window_mw": window["moments"],
           "rest_busy_mw": busy["rest"], "rest_idle_mw": idle["rest"], "rest_window_mw": window["rest"],
           "cells_busy_mw": busy["cells"], "cells_idle_mw": idle["cells"], "cells_window_mw": window["cells"],
           "weighted_mw": total, "full_load_mw": check_mw, "weighted_error_pct": error_pct,
           "estimate_mw": estimate}
    return faults, row


def check_mw_of(path):
    with open(need_file(path, "power check results")) as handle:
        rows = {row["run"]: row for row in csv.DictReader(handle)}
    if "workload" not in rows:
        raise CheckError(f"no workload row in {path}")
    return float(rows["workload"]["cells_mw"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True, help="folder of a power check: windows, SAIFs, netlist")
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--units", required=True, help="instances.csv of the power split")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default=".", help="folder of the design.json whose bench runs")
    parser.add_argument("--flag-pin", default="A_MEN", help="pin of the moment macros that marks a busy cycle")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--timed-simulator", default="", help="command line of the simulator with delays")
    parser.add_argument("--timed-corner", default="slow_1p08V_125C")
    parser.add_argument("--timed-offset-ns", type=float, default=0.0,
                        help="start of the timed cycles after the bench's clk_core edges")
    parser.add_argument("--reuse", action="store_true", help="keep the simulation build of an earlier run in --out")
    parser.add_argument("--build", default="", help="zero-delay folder of an earlier run whose build is taken")
    parser.add_argument("--reuse-activity", action="store_true", help="price the SAIFs of an earlier run in --out")
    parser.add_argument("--reuse-power", action="store_true", help="take the power reports of an earlier run")
    parser.add_argument("--skip-power", action="store_true", help="split the activity only")
    options = parser.parse_args()
    power_ratios.SOURCE = options.source

    faults = []
    rows = []
    try:
        need_file(options.layout_def, "layout DEF")
        need_file(options.spef, "extracted parasitics")
        units = read_units(options.units)
        with open(need_file(os.path.join(options.power_dir, "windows.json"), "windows of the power check")) as handle:
            window = json.load(handle)["workload"]
        run_line, period = run_period(options.power_dir)
        runs = [("zero-delay", os.path.join(options.out, "zero_delay"), os.path.join(options.power_dir, "power.csv"))]
        if options.timed_simulator:
            runs.append(("timed", os.path.join(options.out, "timed"),
                         os.path.join(options.power_dir, "timed", "power.csv")))
        for label, out, check_path in runs:
            os.makedirs(out, exist_ok=True)
            check_mw = check_mw_of(check_path)
            if options.reuse_activity or options.reuse_power:
                with open(need_file(os.path.join(out, "activity.json"), "activity of an earlier run")) as handle:
                    activity = json.load(handle)
            else:
                activity = zero_delay(options, window, period, run_line, out) if label == "zero-delay" else \
                    timed(options, window, period, runs[0][1], out)
                with open(os.path.join(out, "activity.json"), "w") as handle:
                    json.dump(dict(activity, differ=activity["differ"][:20]), handle, indent=1)
            power = None if options.skip_power else price(options, activity, units, out)
            found, row = report(label, activity, power, check_mw, options)
            faults += found
            if row:
                rows.append(row)
    except CheckError as error:
        print(f"moment cycles: FAIL, {error}")
        return 1

    if rows:
        with open(os.path.join(options.out, "moment_cycles.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    for fault in faults:
        print(f"moment cycles: {fault}")
    if faults:
        print(f"moment cycles: FAIL, {len(faults)} faults")
        return 1
    print("moment cycles: PASS, busy and idle add up to the power check's workload window" +
          ("" if rows else " (activity only, not priced)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
