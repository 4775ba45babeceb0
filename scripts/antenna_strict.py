#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck takes a gate as protected once any diffusion joins its net in
# the finished layout. The stricter reading counts a layer's area only while no
# diffusion has joined the net up to that layer, so a gate whose driver is
# reached only through a higher metal is judged by the metal below that level.
EDITS = [
    ("diode flag never set", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diffusion joined into each layer's net", r"\{ var =>", '{ "d" => diode, var =>'),
    ("layer area counted only without diffusion", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, out_path):
    with open(kit_deck) as handle:
        text = handle.read()
    for what, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"antenna check: {what}: {count} places in {kit_deck}, 1 expected")

    # the rule values are read beside the kit's deck
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna check: {count} script_dir lines in {kit_deck}, 1 expected")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(report):
    if not os.path.isfile(report):
        sys.exit(f"antenna check: no report at {report}")
    root = ElementTree.parse(report).getroot()
    counts = {}
    places = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        for value in item.iter("value"):
            match = re.search(r"\(([-\d.]+),([-\d.]+)", value.text or "")
            if match:
                places.setdefault(category, []).append((float(match.group(1)), float(match.group(2))))
                break
    categories = [category.get("name") or category.findtext("name") for category in root.iter("category")]
    return counts, places, [name for name in categories if name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="arendal_ogc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--kit-reading", action="store_true", help="run the kit's deck as it stands, for comparison")
    options = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna check: PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")
    if not os.path.isfile(kit_deck):
        sys.exit(f"antenna check: the kit's deck is missing: {kit_deck}")
    if not os.path.isfile(options.gds):
        sys.exit(f"antenna check: the GDS is missing: {options.gds}")

    os.makedirs(options.out, exist_ok=True)
    reading = "kit" if options.kit_reading else "strict"
    deck = kit_deck if options.kit_reading else os.path.join(options.out, "antenna_strict.drc")
    report = os.path.join(options.out, f"antenna_{reading}.lyrdb")
    log_path = os.path.join(options.out, f"antenna_{reading}.log")
    if not options.kit_reading:
        strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(options.gds)}",
               "-rd", f"topcell={options.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={options.threads}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except FileNotFoundError:
            sys.exit("antenna check: klayout is not on PATH")
        except subprocess.TimeoutExpired:
            sys.exit(f"antenna check: FAIL, the deck ran past {options.timeout} s, see {log_path}")
    if result.returncode != 0:
        sys.exit(f"antenna check: FAIL, the deck stopped (exit {result.returncode}), see {log_path}")

    counts, places, categories = read_markers(report)
    if not categories:
        sys.exit(f"antenna check: FAIL, the report lists no rules, see {report}")
    total = sum(counts.values())
    for category in sorted(counts):
        first = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places.get(category, [])[:5])
        print(f"antenna check: {category} {counts[category]} markers, first at {first}")
    name = "the kit's reading" if options.kit_reading else "the stricter reading"
    if total:
        print(f"antenna check: FAIL, {total} markers of {name} in {options.gds}")
        return 1
    print(f"antenna check: PASS, {len(categories)} rules of {name}, no marker in {options.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
