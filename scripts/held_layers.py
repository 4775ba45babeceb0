#!/usr/bin/env python3
"""Wires and vias on the held layers of a changed layout, compared net by net with the base layout's."""

import argparse
import collections
import os
import re
import sys


def via_layers(lef_files, def_text):
    """Layers of every via that the technology LEF or the DEF's VIAS section defines."""
    layers = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            found = set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry))
            names = {layer for group in found for layer in group}
            names |= set(re.findall(r"\+\s*RECT\s+(\S+)", entry))
            layers[match.group(1)] = names
    return layers


def routing(def_text, section):
    """Every wiring statement of every net in one section, split into segments and vias."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
    if not match:
        sys.exit(f"held layer check: FAIL, no {section} section")
    elements = collections.defaultdict(list)
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]:
            statement = re.sub(r"\+\s*(?:SHAPE|MASK)\s+\S+", " ", statement)
            statement = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", statement)[0]
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            via = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    previous = points[-1] if points else ("0", "0")
                    x = previous[0] if values[0] == "*" else values[0]
                    y = previous[1] if values[1] == "*" else values[1]
                    points.append((x, y) + tuple(values[2:]))
                    index = end + 1
                elif token in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                    elements[name].append((layer, " ".join(tokens[index:])))
                    break
                elif re.match(r"^-?\d+$", token) and not points:
                    layer = f"{layer} {token}"
                    index += 1
                else:
                    via.append((token, points[-1] if points else None))
                    index += 1
            if len(points) > 1 or (points and not via):
                elements[name].append((layer, tuple(points)))
            for via_name, point in via:
                elements[name].append(("via " + via_name, point))
    return elements


def held_elements(elements, held, vias):
    found = collections.Counter()
    for net, items in elements.items():
        for kind, shape in items:
            if kind.startswith("via "):
                names = vias.get(kind[4:])
                if names is None:
                    sys.exit(f"held layer check: FAIL, via {kind[4:]} of net {net} is defined nowhere")
            else:
                names = {kind.split()[0]}
            if names & held:
                found[(net, kind, shape)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the start layout")
    parser.add_argument("--changed", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' layers")
    parser.add_argument("--layers", required=True, help="held layers, separated by spaces")
    options = parser.parse_args()

    held = set(options.layers.split())
    texts = {}
    for role, path in (("base", options.base), ("changed", options.changed)):
        if not os.path.isfile(path):
            sys.exit(f"held layer check: FAIL, the {role} DEF {path} is missing")
        with open(path) as handle:
            texts[role] = handle.read()
    vias = via_layers(options.lef, texts["base"])
    vias.update(via_layers([], texts["changed"]))
    if not vias:
        sys.exit("held layer check: FAIL, no via definitions were read")

    faults = 0
    for section in ("NETS", "SPECIALNETS"):
        base = held_elements(routing(texts["base"], section), held, vias)
        changed = held_elements(routing(texts["changed"], section), held, vias)
        removed = base - changed
        added = changed - base
        nets = sorted({key[0] for key in list(removed) + list(added)})
        for net in nets[:20]:
            lost = sum(count for key, count in removed.items() if key[0] == net)
            gained = sum(count for key, count in added.items() if key[0] == net)
            print(f"held layer check: {section} net {net} lost {lost} and gained {gained} shapes on the held layers")
        if nets:
            faults += len(nets)
        print(f"held layer check: {section}: {sum(base.values())} shapes of {len({key[0] for key in base})} nets on the held "
              f"layers in the start layout, {sum(changed.values())} in the changed one, {len(nets)} nets differ")
    if faults:
        print(f"held layer check: FAIL, {faults} nets changed on {' '.join(sorted(held))}")
        sys.exit(1)
    print(f"held layer check: PASS, {' '.join(sorted(held))} unchanged")


if __name__ == "__main__":
    main()
