#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "arendal_ogc"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
INTERFACES = [
    ("point stream", r"s_pt_tready"),
    ("box stream", r"m_box_tdata\[\d+\]|m_box_tlast|m_box_tvalid"),
    ("scan", r"scan_out\[\d+\]"),
]
LOAD = "total_output_net_capacitance"
SLEW = "input_net_transition"

OPEN = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;$")
CLOSE = re.compile(r"^\s*\}$")
COMMENT = re.compile(r"^\s*/\*.*\*/$")


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def numbers(text, path, line):
    try:
        return [float(value) for value in unquote(text).split(",")]
    except ValueError:
        raise ViewError(f"{path.name}:{line}: not a list of numbers: {text}")


def read_view(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    root = Group("file", path.name, 0)
    stack = [root]
    pending = ""
    pending_line = 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.rstrip()

        # a complex attribute may run over several lines, each ending in a backslash
        if pending or line.endswith("\\"):
            if not pending:
                pending_line = number
            pending += line.rstrip("\\").strip()
            if line.endswith("\\"):
                continue
            line, pending = pending, ""
        else:
            pending_line = number

        if not line.strip() or COMMENT.match(line):
            continue
        found = OPEN.match(line)
        if found:
            group = Group(found.group(1), unquote(found.group(2)), pending_line)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if CLOSE.match(line):
            if len(stack) == 1:
                raise ViewError(f"{path.name}:{number}: unmatched closing brace")
            stack.pop()
            continue
        found = SIMPLE.match(line) or COMPLEX.match(line)
        if found:
            stack[-1].attributes[found.group(1)] = (found.group(2), pending_line)
            continue
        raise ViewError(f"{path.name}:{pending_line}: unparsed line: {line.strip()}")
    if pending:
        raise ViewError(f"{path.name}: the file ends inside a continued line from line {pending_line}")
    if len(stack) != 1:
        raise ViewError(f"{path.name}: {stack[-1].kind} group from line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path.name}: {len(libraries)} library groups")
    return libraries[0]


def templates(library, path):
    found = {}
    for template in library.children("lu_table_template"):
        axes = {}
        for index in ("1", "2"):
            variable = template.attributes.get(f"variable_{index}")
            values = template.attributes.get(f"index_{index}")
            if variable and values:
                axes[variable[0]] = (int(index) - 1, numbers(values[0], path, values[1]))
        found[template.name] = axes
    return found


# first entry at the least load and the least clock slew of a delay table
def least_load_delay(table, axes, path):
    if table.name not in axes:
        raise ViewError(f"{path.name}:{table.line}: table template {table.name} is not defined")
    template = dict(axes[table.name])
    for variable, (position, _) in list(template.items()):
        override = table.attributes.get(f"index_{position + 1}")
        if override:
            template[variable] = (position, numbers(override[0], path, override[1]))
    if LOAD not in template:
        raise ViewError(f"{path.name}:{table.line}: {table.kind} table has no load axis")
    if "values" not in table.attributes:
        raise ViewError(f"{path.name}:{table.line}: {table.kind} table has no values")
    text, line = table.attributes["values"]
    rows = [numbers(row, path, line) for row in re.findall(r'"([^"]*)"', text)]
    if not rows or re.sub(r'"[^"]*"|[\s,]', "", text):
        raise ViewError(f"{path.name}:{line}: unparsed values: {text}")
    shape = [1, 1]
    for position, values in template.values():
        shape[position] = len(values)
    if len(template) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]] if template[LOAD][0] == 0 else rows
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise ViewError(f"{path.name}:{line}: {table.kind} values are not {shape[0]} x {shape[1]}")
    place = [0, 0]
    for position, values in template.values():
        place[position] = values.index(min(values))
    load = min(template[LOAD][1])
    return rows[place[0]][place[1]], load


def clock_to_output(path):
    library = read_view(path)
    axes = templates(library, path)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name != DESIGN:
        raise ViewError(f"{path.name}: no single cell {DESIGN}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    outputs = {}
    for pin in pins:
        direction = pin.attributes.get("direction", ("", 0))[0]
        if direction != "output":
            continue
        arcs = {"late": [], "early": []}
        for arc in pin.children("timing"):
            if arc.attributes.get("timing_type", ("",))[0] not in ("rising_edge", "falling_edge"):
                continue
            clock = unquote(arc.attributes.get("related_pin", ("?",))[0])

            # the model gives each arc twice, the early times in the group with an sdf_cond
            side = "early" if "sdf_cond" in arc.attributes else "late"
            for kind in ("cell_rise", "cell_fall"):
                tables = arc.children(kind)
                if len(tables) != 1:
                    raise ViewError(f"{path.name}:{arc.line}: {pin.name} arc from {clock} has {len(tables)} {kind}")
                delay, load = least_load_delay(tables[0], axes, path)
                arcs[side].append((delay, clock, kind, load))
        outputs[pin.name] = arcs
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    faults = []
    rows = []
    ports = {}
    for corner in CORNERS:
        path = arguments.views / f"{DESIGN}.{corner}.lib"
        try:
            outputs = clock_to_output(path)
        except (ViewError, OSError) as error:
            faults.append(str(error))
            continue
        ports[corner] = set(outputs)
        for port, arcs in sorted(outputs.items()):
            for side in ("late", "early"):
                if not arcs[side]:
                    faults.append(f"{corner}: {port} has no {side} clock-to-output arc")
            if not any(re.fullmatch(pattern, port) for _, pattern in INTERFACES):
                faults.append(f"{corner}: output {port} belongs to no interface")

        for interface, pattern in INTERFACES:
            members = [port for port in outputs if re.fullmatch(pattern, port)]
            late = [(arc, port) for port in members for arc in outputs[port]["late"]]
            early = [(arc, port) for port in members for arc in outputs[port]["early"]]
            if not late or not early:
                faults.append(f"{corner}: no clock-to-output arc on the {interface} interface")
                continue
            slowest, slow_port = max(late)
            fastest, fast_port = min(early)
            rows.append((interface, corner, len(members), slowest, slow_port, fastest, fast_port))

    for corner in ports:
        for other in ports:
            for port in sorted(ports[other] - ports[corner]):
                faults.append(f"{corner}: output {port} of {other} is missing")

    header = ["interface", "corner", "ports", "slowest (ns)", "port", "fastest (ns)", "port"]
    cells = [header] + [[interface, corner, str(count), f"{slow[0]:.3f}", f"{slow_port} ({slow[2][5:]}, {slow[1]})",
                         f"{fast[0]:.3f}", f"{fast_port} ({fast[2][5:]}, {fast[1]})"]
                        for interface, corner, count, slow, slow_port, fast, fast_port in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    loads = sorted({arc[3] for _, _, _, arc, _, _, _ in rows})
    note = (f"Read from the timing models at the least load ({', '.join(f'{load * 1000:.4g} fF' for load in loads)}) "
            f"and the least clock slew of their tables. The slowest figure is the late arc, the fastest the early one.")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines + ["", note]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"clock-to-output: {fault}")
    print(f"clock-to-output: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, table in {arguments.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
