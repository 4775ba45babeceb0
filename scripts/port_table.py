#!/usr/bin/env python3
"""Stream port table: the registers that each stream port reaches, their distance and routed wire from its pin,
and their slack."""

import argparse
import fnmatch
import math
import os
import sys
import textwrap

CORNERS = ("slow", "fast")
REGISTER_KINDS = ("register", "gate", "macro")


class RecordError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{path}:{line_number}: {text!r} is not a number")


def slack(text, path, line_number):
    return None if text == "untimed" else number(text, path, line_number)


def read_record(path, corner):
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing")
    record = {"read": [], "unannotated": None, "drivers": [], "die": None, "ports": {}, "cells": {}, "reach": {},
              "wire": {}}
    ended = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            key, values = fields[0], fields[1:]
            if ended is not None:
                raise RecordError(f"{path}:{line_number}: a line after the end")
            if key == "corner" and len(values) == 1:
                if values[0] != corner:
                    raise RecordError(f"{path} holds corner {values[0]}, not {corner}")
                record["corner"] = values[0]
            elif key == "read" and len(values) == 2:
                record["read"].append(tuple(values))
            elif key == "unannotated" and len(values) == 1 and values[0].isdigit():
                record["unannotated"] = int(values[0])
            elif key == "unannotated_driver" and len(values) == 1:
                record["drivers"].append(values[0])
            elif key == "die" and len(values) == 4:
                record["die"] = [number(value, path, line_number) for value in values]
            elif key == "port" and len(values) == 4 and values[1] in ("input", "output"):
                name, direction, x, y = values
                record["ports"][name] = {"direction": direction, "x": number(x, path, line_number),
                                         "y": number(y, path, line_number)}
                record["reach"][name] = {}
                record["cells"][name] = []
                record["wire"][name] = {}
            elif key == "cell" and len(values) == 5 and values[1] in ("driver", "load") and values[0] in record["ports"]:
                port, role, instance, x, y = values
                record["cells"][port].append((role, instance, number(x, path, line_number), number(y, path, line_number)))
            elif key == "reach" and len(values) == 9 and values[0] in record["ports"]:
                port, pin, kind, x, y, setup, hold, clock, arrival = values
                record["reach"][port][pin] = {
                    "kind": kind, "x": number(x, path, line_number), "y": number(y, path, line_number),
                    "setup": slack(setup, path, line_number), "hold": slack(hold, path, line_number),
                    "clock": None if clock == "-" else clock,
                    "arrival": None if arrival == "-" else number(arrival, path, line_number)}
            elif key == "wire" and len(values) == 3 and values[0] in record["ports"]:
                port, pin, length = values
                record["wire"][port][instance_of(pin)] = (pin, number(length, path, line_number))
            elif key == "end" and len(values) == 2 and all(value.isdigit() for value in values):
                ended = [int(value) for value in values]
            else:
                raise RecordError(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if ended is None:
        raise RecordError(f"{path} ends before its end line")
    reached = sum(len(pins) for pins in record["reach"].values())
    if ended != [len(record["ports"]), reached]:
        raise RecordError(f"{path} counts {ended[0]} ports and {ended[1]} registers, and holds "
                          f"{len(record['ports'])} and {reached}")
    for key in ("corner", "die", "unannotated"):
        if record.get(key) is None:
            raise RecordError(f"{path} has no {key} line")
    return record


def read_list(variable, fields):
    """Lines of a make variable: the first fields are names, the rest of the line is the reason."""
    if variable not in os.environ:
        raise RecordError(f"{variable} is not set")
    entries = []
    for line in os.environ[variable].splitlines():
        words = line.split(None, fields)
        if not words:
            continue
        if len(words) <= fields:
            raise RecordError(f"{variable}: no reason given in '{line.strip()}'")
        entries.append(words)
    return entries


def glob(pattern):
    return "".join({"[": "[[]", "]": "[]]"}.get(character, character) for character in pattern)


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def within(instance, listed):
    return instance == listed or instance.startswith(listed + ".")


def edge(x, y, die):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def ns(value):
    if value == "-":
        return value
    return "untimed" if value is None else f"{value:.3f}"


def worst(values):
    values = list(values)
    if not values:
        return "-"
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


def wire(entry):
    return "-" if entry["wire"] is None else f"{entry['wire']:.1f}"


def span(arrival):
    if arrival is None:
        return "-"
    if arrival[1] - arrival[0] < 0.0005:
        return f"{arrival[0]:.3f}"
    return f"{arrival[0]:.3f} to {arrival[1]:.3f}"


def literal(text):
    return f"``{text}``"


def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[cell] for cell in header]
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="record of the slow corner's session")
    parser.add_argument("--fast", required=True, help="record of the fast corner's session")
    parser.add_argument("--stream", required=True, help="port patterns, as the sessions were given them")
    parser.add_argument("--limit", type=float, required=True, help="farthest register from a stream pin, um")
    parser.add_argument("--wire-limit", type=float, required=True,
                        help="longest routed wire from a stream pin to a register, um")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    arguments = parser.parse_args()

    try:
        records = {"slow": read_record(arguments.slow, "slow"), "fast": read_record(arguments.fast, "fast")}
        exceptions = read_list("PORT_REACH_EXCEPTIONS", 2)
        unread = {words[0]: words[1] for words in read_list("PORT_UNREAD", 1)}
    except RecordError as error:
        print(f"port check: {error}")
        return 2

    slow, fast = records["slow"], records["fast"]
    faults = []
    for name in CORNERS:
        for pattern in arguments.stream.split():
            if not any(fnmatch.fnmatchcase(port, glob(pattern)) for port in records[name]["ports"]):
                faults.append(f"no stream port matches {pattern} at {name}")
    if set(slow["ports"]) != set(fast["ports"]):
        faults.append("the corners' sessions found different ports")
    for port in slow["ports"]:
        if port in fast["reach"] and set(slow["reach"][port]) != set(fast["reach"][port]):
            faults.append(f"{port} reaches other registers at fast than at slow")
    for port in unread:
        if port not in slow["ports"]:
            faults.append(f"{port} is listed as unread but is no stream port")

    # pairs over the limit, less the listed exceptions
    rows = []
    summaries = []
    over = {}
    wire_over = {}
    excepted = []
    used = set()
    patterns = arguments.stream.split()

    def order(port):
        rank = next((index for index, pattern in enumerate(patterns)
                     if fnmatch.fnmatchcase(port, glob(pattern))), len(patterns))
        bit = port[port.index("[") + 1:-1] if port.endswith("]") else ""
        return rank, int(bit) if bit.isdigit() else -1, port

    for port, pin_info in sorted(slow["ports"].items(), key=lambda item: order(item[0])):
        reached = slow["reach"][port]
        registers = {pin: info for pin, info in reached.items() if info["kind"] in REGISTER_KINDS}
        for pin, info in reached.items():
            if info["kind"] not in REGISTER_KINDS:
                faults.append(f"{port} reaches {pin}, a {info['kind']} pin, through logic alone")
        if port in unread:
            if registers:
                faults.append(f"{port} is listed as unread but reaches {len(registers)} registers")
        elif not registers:
            faults.append(f"{port} reaches no register")
        if port in slow["drivers"] and port not in unread:
            faults.append(f"{port} has no parasitics in {dict(slow['read'])['spef']}")

        wires = slow["wire"][port]
        reached_instances = {instance_of(pin) for pin in registers}
        for instance, (pin, _) in wires.items():
            if instance not in reached_instances:
                faults.append(f"{port}: the routed wire reaches {pin}, which timing does not")
        entries = []
        for pin, info in registers.items():
            other = fast["reach"].get(port, {}).get(pin, {})
            distance = math.hypot(info["x"] - pin_info["x"], info["y"] - pin_info["y"])
            length = wires.get(instance_of(pin), (None, None))[1]
            entry = {"pin": pin, "kind": info["kind"], "distance": distance, "wire": length,
                     "setup_slow": info["setup"], "hold_slow": info["hold"],
                     "setup_fast": other.get("setup"), "hold_fast": other.get("hold"),
                     "clock": info["clock"], "arrival": info["arrival"]}
            if info["arrival"] is None:
                faults.append(f"{port}: no clock arrival at {pin}")
            if length is None:
                faults.append(f"{port}: no routed wire measured to {pin}")
            entries.append(entry)
            far = distance > arguments.limit
            long = length is not None and length > arguments.wire_limit
            if not far and not long:
                continue
            listed = [words for words in exceptions if words[0] == port and within(instance_of(pin), words[1])]
            if listed:
                used.add(tuple(listed[0][:2]))
                excepted.append((port, entry, listed[0][2]))
                continue
            if far:
                over.setdefault(port, []).append(entry)
            if long:
                wire_over.setdefault(port, []).append(entry)
        entries.sort(key=lambda entry: -entry["distance"])
        rows.extend((port, entry) for entry in entries)

        role = "load" if pin_info["direction"] == "input" else "driver"
        cells = [math.hypot(x - pin_info["x"], y - pin_info["y"])
                 for cell_role, _, x, y in slow["cells"][port] if cell_role == role]
        arrivals = [entry["arrival"] for entry in entries if entry["arrival"] is not None]
        measured = [entry for entry in entries if entry["wire"] is not None]
        summaries.append({
            "port": port, "direction": pin_info["direction"], "x": pin_info["x"], "y": pin_info["y"],
            "edge": edge(pin_info["x"], pin_info["y"], slow["die"]),
            "first": min(cells) if cells else None, "count": len(entries),
            "farthest": entries[0] if entries else None,
            "longest": max(measured, key=lambda entry: entry["wire"]) if measured else None,
            "setup_slow": worst(entry["setup_slow"] for entry in entries),
            "setup_fast": worst(entry["setup_fast"] for entry in entries),
            "hold_slow": worst(entry["hold_slow"] for entry in entries),
            "hold_fast": worst(entry["hold_fast"] for entry in entries),
            "arrival": (min(arrivals), max(arrivals)) if arrivals else None})

    for words in exceptions:
        if tuple(words[:2]) not in used:
            faults.append(f"the exception {words[0]} to {words[1]} matches no register beyond {arguments.limit:g} um "
                          f"or over {arguments.wire_limit:g} um of wire")
    reach_faults = []
    for port, entries in over.items():
        entries.sort(key=lambda entry: -entry["distance"])
        reach_faults.extend((port, entry) for entry in entries)
    if over:
        faults.append(f"{len(over)} ports reach {len(reach_faults)} registers beyond {arguments.limit:g} um "
                      "without an exception")
    wire_faults = []
    for port, entries in wire_over.items():
        entries.sort(key=lambda entry: -entry["wire"])
        wire_faults.extend((port, entry) for entry in entries)
    if wire_over:
        faults.append(f"{len(wire_over)} ports reach {len(wire_faults)} registers over {arguments.wire_limit:g} um "
                      "of routed wire without an exception")
    count = len(faults) - bool(over) + len(over) - bool(wire_over) + len(wire_over)

    # summary
    for summary in summaries:
        plural = "" if summary["count"] == 1 else "s"
        text = f"port check: {summary['port']} {summary['direction']}, {summary['count']} register{plural}"
        if summary["farthest"] is not None:
            text += f", farthest {summary['farthest']['distance']:.1f} um"
            if summary["longest"] is not None:
                text += f", wire {summary['longest']['wire']:.1f} um"
            text += (f", setup {ns(summary['setup_slow'])} / "
                     f"{ns(summary['setup_fast'])} ns, hold {ns(summary['hold_slow'])} / {ns(summary['hold_fast'])} ns "
                     f"at slow / fast, arrival {span(summary['arrival'])} ns")
        if summary["port"] in over:
            text += f"; {len(over[summary['port']])} beyond {arguments.limit:g} um"
        if summary["port"] in wire_over:
            text += f"; {len(wire_over[summary['port']])} over {arguments.wire_limit:g} um of wire"
        print(text)
    for port, entry, reason in excepted:
        print(f"port check: excepted {port} to {entry['pin']} at {entry['distance']:.1f} um, wire {wire(entry)} um, "
              f"setup "
              f"{ns(entry['setup_slow'])} / {ns(entry['setup_fast'])} ns, hold {ns(entry['hold_slow'])} / "
              f"{ns(entry['hold_fast'])} ns at slow / fast: {reason}")
    for port, reason in unread.items():
        print(f"port check: unread {port}: {reason}")
    untimed = [(port, entry["pin"]) for port, entry in rows
               if None in (entry["setup_slow"], entry["hold_slow"], entry["setup_fast"], entry["hold_fast"])]
    for port, pin in untimed:
        print(f"port check: note: no func path from {port} to {pin} at one corner or both")
    for fault in faults:
        print(f"port check: {fault}")

    write_table(arguments, records, summaries, rows, excepted, unread, reach_faults, wire_faults, faults, count)
    if faults:
        print(f"port check: {count} faults, table in {arguments.out}")
        return 1
    print(f"port check: every stream port reaches its registers within {arguments.limit:g} um and "
          f"{arguments.wire_limit:g} um of routed wire, or by exception, table in {arguments.out}")
    return 0


def write_table(arguments, records, summaries, rows, excepted, unread, reach_faults, wire_faults, faults, count):
    slow, fast = records["slow"], records["fast"]
    read = {corner: dict(records[corner]["read"]) for corner in CORNERS}
    lines = ["Stream port reach", "=================", ""]
    paragraphs = [
        "Every stream input must reach its registers within "
        f"{arguments.limit:g} um of its pin, and every stream output must come from a register as close. "
        "A register is reached through buffers and gates alone, and a clock gate enable counts as a register "
        "of its own kind. Distances are straight lines between the pin's centre and the cell's centre, "
        f"in um. The wire is the routed length of every net from the pin to the register, at most "
        f"{arguments.wire_limit:g} um, in um. Slack is in ns, in func mode, and the clock arrival is the slow "
        "corner's, in ns, midway between early and late.",
        f"This file is written by ``scripts/port_table.py`` from the sessions of ``flow/report_ports.tcl`` on "
        f"``{read['slow']['database']}``, with the parasitics ``{read['slow']['spef']}`` and "
        f"``{read['fast']['spef']}``. The slow session found {slow['unannotated']} drivers without parasitics "
        f"and the fast one {fast['unannotated']}."]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100, break_long_words=False, break_on_hyphens=False) + [""]

    lines += ["Ports", "-----", ""]
    header = ["port", "dir", "edge", "pin x", "pin y", "first cell", "registers", "farthest", "wire",
              "setup slow", "setup fast", "hold slow", "hold fast", "arrival"]
    body = []
    for summary in summaries:
        body.append([literal(summary["port"]), "in" if summary["direction"] == "input" else "out",
                     summary["edge"], f"{summary['x']:.2f}", f"{summary['y']:.2f}",
                     "-" if summary["first"] is None else f"{summary['first']:.1f}", str(summary["count"]),
                     "-" if summary["farthest"] is None else f"{summary['farthest']['distance']:.1f}",
                     "-" if summary["longest"] is None else f"{summary['longest']['wire']:.1f}",
                     ns(summary["setup_slow"]), ns(summary["setup_fast"]), ns(summary["hold_slow"]),
                     ns(summary["hold_fast"]), span(summary["arrival"])])
    lines += table(header, body) + [""]
    lines += ["The first cell is the nearest load of an input's pin and the driver of an output's pin.", ""]

    lines += ["Exceptions", "----------", ""]
    if excepted:
        body = [[literal(port), literal(entry["pin"]), f"{entry['distance']:.1f}", wire(entry),
                 ns(entry["setup_slow"]), ns(entry["setup_fast"]), ns(entry["hold_slow"]), ns(entry["hold_fast"]),
                 reason] for port, entry, reason in excepted]
        lines += table(["port", "register", "distance", "wire", "setup slow", "setup fast", "hold slow",
                        "hold fast", "reason"], body) + [""]
    else:
        lines += ["No register beyond the limit is excepted.", ""]
    if unread:
        lines += ["These inputs are read by no register:", ""]
        lines += table(["port", "reason"], [[literal(port), reason] for port, reason in unread.items()]) + [""]

    lines += ["Faults", "------", ""]
    if faults:
        lines += [f"The check failed with {count} faults:", ""]
        lines += [f"- {fault}" for fault in faults] + [""]
    else:
        lines += ["The check passed.", ""]
    if reach_faults:
        lines += [f"Registers beyond {arguments.limit:g} um without an exception:", ""]
        body = [[literal(port), literal(entry["pin"]), f"{entry['distance']:.1f}"] for port, entry in reach_faults]
        lines += table(["port", "register", "distance"], body) + [""]
    if wire_faults:
        lines += [f"Registers over {arguments.wire_limit:g} um of routed wire without an exception:", ""]
        body = [[literal(port), literal(entry["pin"]), wire(entry)] for port, entry in wire_faults]
        lines += table(["port", "register", "wire"], body) + [""]

    lines += ["Registers", "---------", ""]
    body = [[literal(port), literal(entry["pin"]), entry["kind"], f"{entry['distance']:.1f}", wire(entry),
             ns(entry["setup_slow"]), ns(entry["setup_fast"]), ns(entry["hold_slow"]), ns(entry["hold_fast"]),
             entry["clock"] or "-", "-" if entry["arrival"] is None else f"{entry['arrival']:.3f}"]
            for port, entry in rows]
    lines += table(["port", "register", "kind", "distance", "wire", "setup slow", "setup fast", "hold slow", "hold fast",
                    "clock", "arrival"], body)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
