#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of every entry in the NETS section, by net name."""
    entries = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            name = line.split()[1]
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[name] = (start, index + 1)
        index += 1
    if not inside:
        sys.exit("eco splice: FAIL, no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Splice the touched nets' routing into the patched DEF, every other line unchanged")
    parser.add_argument("--patched", required=True, help="DEF of the changed netlist, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the touched nets")
    parser.add_argument("--nets", required=True, help="list of the touched nets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    with open(options.patched) as handle:
        patched = handle.readlines()
    with open(options.routed) as handle:
        routed = handle.readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    wire_lines = 0
    for name in touched:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"eco splice: FAIL, net {name} is missing from {'the patched' if name not in patched_entries else 'the routed'} DEF")
        start, end = routed_entries[name]
        entry = routed[start:end]
        first_patched = patched[patched_entries[name][0]].split("+")[0].split()
        if entry[0].split("+")[0].split() != first_patched:
            sys.exit(f"eco splice: FAIL, net {name} connects other pins in the routed DEF")
        head = "".join(entry).split("+")[0]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        if pins > 1 and not any("ROUTED" in line for line in entry):
            sys.exit(f"eco splice: FAIL, net {name} has no wiring in the routed DEF")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)
        wire_lines += len(entry) - 1

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            end, entry = replacements[index]
            out.extend(entry)
            index = end
        else:
            out.append(patched[index])
            index += 1
    with open(options.out, "w") as handle:
        handle.writelines(out)
    print(f"eco splice: {len(touched)} nets spliced with {wire_lines} lines of wiring into {options.out}")


if __name__ == "__main__":
    main()
