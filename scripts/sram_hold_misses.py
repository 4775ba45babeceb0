#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from design_files import defines, read_design

SCOPE = "arendal_ogc_tb.dut"
HEADER = ["time_ps", "instance", "cell", "check", "reference_ps", "event_ps", "limit_ps", "short_ps"]
HOLD_HEADER = ["corner", "pin", "edge", "slack_ns", "hold_ns", "startpoint"]
CORNERS = ["slow", "fast"]
CHECK = re.compile(r"^\s*\$setuphold\(\s*posedge\s+(\w+)(?:\s*&&&\s*\w+)?\s*,\s*(?:posedge|negedge)\s+(\w+)\s*,"
                   r"\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*,")


class CheckError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


# hold checks of a macro model: data pin, its clock and the model's limit in ns
def model_checks(models, cell):
    path = need(Path(models) / f"{cell}.v", f"simulation model of {cell}")
    checks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if "$setuphold" not in line:
            continue
        found = CHECK.match(line)
        if not found:
            raise CheckError(f"{path.name}:{number}: unparsed check: {line.strip()}")
        clock, pin, _, hold = found.groups()
        checks[pin] = (clock, float(hold))
    if not checks:
        raise CheckError(f"{path.name} has no $setuphold checks")
    return checks


# hold misses of the SRAM models inside the window, from a timing-check report of the simulator
def read_misses(path, start_ns, end_ns):
    misses = []
    with open(need(path, "timing-check report")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CheckError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not all(re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7)):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            time, instance, cell, check, reference, event, limit, short = fields
            if check != "$hold" or not cell.startswith("RM_IHPSG13"):
                continue
            if not start_ns * 1000 <= int(time) <= end_ns * 1000:
                continue
            if not instance.startswith(SCOPE + "."):
                raise CheckError(f"{path}:{number}: instance {instance} is outside {SCOPE}")
            misses.append({"time": int(time), "instance": instance[len(SCOPE) + 1:], "cell": cell,
                           "reference": int(reference), "event": int(event), "limit": int(limit), "short": int(short)})
    return misses


def window(path, test):
    with open(need(path, "windows of the power check")) as handle:
        windows = json.load(handle)
    if test not in windows:
        raise CheckError(f"{path} has no {test} window")
    return windows[test]


def monitor(options):
    start_ns, end_ns = window(options.windows, options.test)
    misses = read_misses(options.report, start_ns, end_ns)
    if not misses:
        raise CheckError(f"no SRAM hold misses in the {options.test} window of {options.report}")
    cells = {miss["instance"]: miss["cell"] for miss in misses}
    signals = []
    for instance, cell in sorted(cells.items()):
        checks = model_checks(options.models, cell)
        for pin in sorted(set(checks) | {clock for clock, _ in checks.values()}):
            signals.append(f"{SCOPE}.\\{instance} .{pin}")

    # the dump starts a little before the window, so that every change inside it has a value before it
    lines = ["`timescale 1ns/1ps", "", "module sram_hold_monitor;", "", "  initial begin",
             f'    $dumpfile("{Path(options.vcd).resolve()}");', f"    #({max(0.0, start_ns - 20.0):.1f});",
             "    $dumpvars(0,", ",\n".join(f"      {signal}" for signal in signals) + ");",
             f"    #({end_ns - max(0.0, start_ns - 20.0) + 20.0:.1f});", "    $dumpoff;", "  end", "", "endmodule", "",
             "bind arendal_ogc_tb sram_hold_monitor u_sram_hold_monitor ();", ""]
    Path(options.out).write_text("\n".join(lines))

    # sources of the power check's timed run, with this module added
    design = read_design(options.source)
    bench = design["bench"]["files"]
    kit = Path(options.kit)
    timed = Path(options.timed)
    sources = [timed / "netlist.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", timed / "sg13g2_udp.v"]
    sources += [Path(options.models) / f"{master}.v" for master in options.masters.split()]
    sources += [Path(options.models) / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [Path(path) for path in bench] + [Path("scripts/power_dump_timed.sv"), Path(options.out)]
    for path in sources:
        need(path, "timed simulation source")
    Path(options.files).write_text("\n".join(defines(design) + [str(path.resolve()) for path in sources]) + "\n")
    print(f"sram hold: {len(misses)} misses on {len(cells)} macros, {len(signals)} pins dumped to {options.vcd}")
    return 0


def expand(value, width):
    value = value.lower()
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[-width:]


# changes of the dumped pins at the given times, per instance
def read_changes(path, wanted):
    signals = {}
    scopes = []
    values = {}
    changes = defaultdict(list)
    time = None
    in_dump = False
    with open(need(path, "pin dump")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if time is None:
                if line.startswith("$scope"):
                    scopes.append(line.split()[2].lstrip("\\"))
                elif line.startswith("$upscope"):
                    scopes.pop()
                elif line.startswith("$var"):
                    parts = line.split()
                    if len(parts) < 6 or parts[-1] != "$end":
                        raise CheckError(f"{path}:{number}: unparsed declaration: {line}")
                    width, code, name = int(parts[2]), parts[3], parts[4]
                    msb = int(re.match(r"\[(\d+):", parts[5]).group(1)) if re.match(r"\[\d+:\d+\]", parts[5]) else None
                    instance = ".".join(scopes)
                    if not instance.startswith(SCOPE + "."):
                        raise CheckError(f"{path}:{number}: {name} is outside {SCOPE}")
                    signals.setdefault(code, []).append((instance[len(SCOPE) + 1:], name, width, msb))
                elif line.startswith("#"):
                    time = int(line[1:])
                elif not line.startswith("$"):
                    raise CheckError(f"{path}:{number}: unparsed line: {line}")
                continue
            if line.startswith("#"):
                time = int(line[1:])
                continue
            if line in ("$dumpvars", "$dumpoff", "$dumpon", "$dumpall"):
                in_dump = line != "$dumpoff"
                continue
            if line == "$end":
                continue
            found = re.fullmatch(r"b([01xz]+) (\S+)|([01xz])(\S+)", line, re.I)
            if not found:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            value, code = (found.group(1), found.group(2)) if found.group(1) else (found.group(3), found.group(4))
            if code not in signals:
                raise CheckError(f"{path}:{number}: undeclared signal {code}")
            width = signals[code][0][2]
            value = expand(value, width)
            old = values.get(code)
            values[code] = value
            if old is None or not in_dump:
                continue
            for instance, name, _, msb in signals[code]:
                if (instance, time) not in wanted:
                    continue
                for index, (before, after) in enumerate(zip(old, value)):
                    if before != after:
                        bit = f"{name}[{msb - index}]" if msb is not None else name
                        changes[(instance, time)].append((bit, before, after))
    if time is None:
        raise CheckError(f"{path} holds no value changes")
    return changes


def pins(options):
    start_ns, end_ns = window(options.windows, options.test)
    misses = read_misses(options.report, start_ns, end_ns)
    if not misses:
        raise CheckError(f"no SRAM hold misses in the {options.test} window of {options.report}")

    # the run that dumped the pins must give exactly the misses of the report
    rerun = read_misses(options.rerun_report, start_ns, end_ns)
    key = lambda miss: (miss["time"], miss["instance"], miss["reference"], miss["event"], miss["limit"])
    if sorted(map(key, misses)) != sorted(map(key, rerun)):
        raise CheckError(f"the dumped run gives {len(rerun)} SRAM hold misses in the window, the report {len(misses)}, "
                         f"or other ones")

    wanted = {(miss["instance"], miss["event"]) for miss in misses} | \
             {(miss["instance"], miss["reference"]) for miss in misses}
    changes = read_changes(options.vcd, wanted)
    checks = {cell: model_checks(options.models, cell) for cell in {miss["cell"] for miss in misses}}

    rows = []
    for miss in misses:
        model = checks[miss["cell"]]
        moved = [(bit, before, after) for bit, before, after in changes.get((miss["instance"], miss["event"]), [])
                 if bit.split("[")[0] in model]
        kinds = sorted({bit.split("[")[0] for bit, _, _ in moved})
        if len(kinds) != 1:
            raise CheckError(f"{miss['instance']}: {len(kinds)} checked pin kinds change at the miss at {miss['event']} ps "
                             f"({' '.join(bit for bit, _, _ in moved) or 'none'})")
        kind = kinds[0]
        clock, limit = model[kind]
        rises = [bit for bit, before, after in changes.get((miss["instance"], miss["reference"]), [])
                 if bit == clock and before == "0" and after == "1"]
        if not rises:
            raise CheckError(f"{miss['instance']}: no rising {clock} at {miss['reference']} ps for the miss at "
                             f"{miss['event']} ps")
        if round(limit * 1000) != miss["limit"]:
            raise CheckError(f"{miss['instance']}: limit {miss['limit']} ps, the model's {kind} hold is {limit} ns")
        rows.append([miss["time"], miss["instance"], miss["cell"], kind, " ".join(bit for bit, _, _ in moved),
                     miss["reference"], miss["event"], miss["limit"], miss["event"] - miss["reference"] - miss["limit"]])

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "misses.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["time_ps", "instance", "cell", "kind", "pins", "reference_ps", "event_ps", "limit_ps",
                         "margin_ps"])
        writer.writerows(rows)
    named = sorted({f"{row[1]}/{bit}" for row in rows for bit in row[4].split()})
    (out / "pins.txt").write_text("\n".join(named) + "\n")
    print(f"sram hold: {len(rows)} misses in the {options.test} window, {len(named)} pins, in {out}")
    return 0


def read_hold(path, corner):
    found = defaultdict(dict)
    with open(need(path, f"hold report at {corner}")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HOLD_HEADER:
            raise CheckError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HOLD_HEADER) or fields[0] != corner:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            _, pin, edge, slack, hold, start = fields
            if slack == "absent":
                found[pin] = None
                continue
            if edge not in ("rise", "fall"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            if slack == "none" and hold == "none":
                found[pin][edge] = None
                continue
            try:
                found[pin][edge] = (float(slack), float(hold), start)
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    return found


def span(values, digits=3):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if low == high else f"{low:.{digits}f} to {high:.{digits}f}"


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def table(options):
    with open(need(Path(options.misses) / "misses.tsv", "pins of the misses")) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        rows = list(reader)
    if header is None or len(header) != 9 or not rows:
        raise CheckError(f"{options.misses}/misses.tsv is empty or has no header")
    reports = {corner: read_hold(path, corner) for corner, path in zip(CORNERS, (options.slow, options.fast))}

    faults = []
    kinds = defaultdict(lambda: {"misses": 0, "macros": set(), "pins": set(), "margin": None, "time": None})
    macros = defaultdict(lambda: {"misses": 0, "margin": None})
    for row in rows:
        if len(row) != 9:
            raise CheckError(f"unparsed row of misses.tsv: {row}")
        instance, kind, bits = row[1], row[3], row[4].split()
        margin, time = int(row[8]), int(row[6]) - int(row[5])
        entry = kinds[kind]
        entry["misses"] += 1
        entry["macros"].add(instance)
        entry["pins"].update(f"{instance}/{bit}" for bit in bits)
        entry["margin"] = margin if entry["margin"] is None else min(entry["margin"], margin)
        entry["time"] = time if entry["time"] is None else min(entry["time"], time)
        macro = macros[(instance, kind)]
        macro["misses"] += 1
        macro["margin"] = margin if macro["margin"] is None else min(macro["margin"], margin)

    summary = []
    for kind, entry in sorted(kinds.items()):
        holds = {corner: [] for corner in CORNERS}
        slacks = {corner: [] for corner in CORNERS}
        for pin in sorted(entry["pins"]):
            for corner in CORNERS:
                edges = reports[corner].get(pin, {})
                if edges is None or not edges:
                    faults.append(f"{pin} is not in the {corner} timing report")
                    continue
                for edge, result in sorted(edges.items()):
                    if result is None:
                        faults.append(f"{pin} has no {edge} hold path at {corner}")
                        continue
                    slack, hold, start = result
                    holds[corner].append(hold)
                    slacks[corner].append(slack)
                    if slack < options.min_slack:
                        faults.append(f"{pin} {edge} hold slack {slack:.4f} ns at {corner} from {start}, "
                                      f"below {options.min_slack:.4f} ns")
        summary.append([kind, f"{entry['misses']:,}", str(len(entry["macros"])), str(len(entry["pins"])),
                        f"{entry['time'] / 1000:.3f}", f"{entry['margin'] / 1000:.3f}"] +
                       [span(holds[corner]) if holds[corner] else "-" for corner in CORNERS] +
                       [f"{min(slacks[corner]):.3f}" if slacks[corner] else "-" for corner in CORNERS])

    lines = rst_table(["pin kind", "misses", "macros", "pins", "least hold (ns)", "margin (ns)",
                       "Liberty hold slow (ns)", "Liberty hold fast (ns)", "slack slow (ns)", "slack fast (ns)"],
                      summary)
    lines += [""] + rst_table(["macro", "pin kind", "misses", "margin (ns)"],
                              [[instance, kind, f"{entry['misses']:,}", f"{entry['margin'] / 1000:.3f}"]
                               for (instance, kind), entry in sorted(macros.items())])
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"sram hold: {fault}")
    print(f"sram hold: {'FAIL' if faults else 'PASS'}, {len(rows):,} misses, {len(faults)} faults, table in {out}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--report", required=True, help="timing-check report of the timed run")
    common.add_argument("--windows", required=True, help="windows.json of the power check")
    common.add_argument("--test", default="workload")
    common.add_argument("--models", required=True, help="folder of the SRAM simulation models")

    step = commands.add_parser("monitor", parents=[common], help="write the module that dumps the missed macros' pins")
    step.add_argument("--vcd", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--files", required=True, help="source list of the run that dumps the pins")
    step.add_argument("--timed", required=True, help="folder of the power check's timed run")
    step.add_argument("--kit", required=True, help="the kit's libs.ref")
    step.add_argument("--masters", required=True, help="SRAM masters of the layout")
    step.add_argument("--source", default=".", help="folder of the design.json whose bench runs")

    step = commands.add_parser("pins", parents=[common], help="name the pin of every miss from the dump")
    step.add_argument("--rerun-report", required=True, help="timing-check report of the run that dumped the pins")
    step.add_argument("--vcd", required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("table", help="join the misses with the hold slack at both corners")
    step.add_argument("--misses", required=True, help="folder of the pins step")
    step.add_argument("--slow", required=True)
    step.add_argument("--fast", required=True)
    step.add_argument("--min-slack", type=float, default=0.0)
    step.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        return {"monitor": monitor, "pins": pins, "table": table}[options.command](options)
    except (CheckError, OSError, ValueError) as error:
        print(f"sram hold: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
