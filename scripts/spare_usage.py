#!/usr/bin/env python3
"""Spare cells used and left, by unit, read from a final DEF by their connections."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--owners", required=True, help="log with the placement stage's 'spares: cluster' lines")
    options = parser.parse_args()

    owners = {}
    with open(options.owners) as handle:
        for line in handle:
            match = re.match(r"spares: cluster (\S+) at .* in (\S+)", line)
            if match:
                owners[match.group(1)] = match.group(2)
    if not owners:
        sys.exit(f"spare usage: FAIL, no cluster owners in {options.owners}")

    with open(options.def_file) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit("spare usage: FAIL, no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(spare_\S+)\s+(\S+)", components.group(1), re.M))
    used = set()
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        tie = any(masters.get(inst, "").endswith("tielo") and pin == "L_LO" for inst, pin in pins)
        if tie or len(pins) < 2:
            continue
        for inst, pin in pins:
            if inst in masters:
                used.add(inst)

    by_unit = collections.defaultdict(lambda: {"clusters": set(), "free": set(), "used": collections.Counter(),
                                               "left": collections.Counter()})
    for inst, master in masters.items():
        if master.endswith("tielo"):
            continue
        cluster = re.match(r"(spare_b\d+_r\d+_c\d+)_", inst).group(1)
        unit = owners.get(cluster)
        if unit is None:
            sys.exit(f"spare usage: FAIL, cluster {cluster} has no owner in {options.owners}")
        record = by_unit[unit]
        record["clusters"].add(cluster)
        kind = master.replace("sg13g2_", "")
        if inst in used:
            record["used"][kind] += 1
        else:
            record["left"][kind] += 1
    for unit, record in sorted(by_unit.items()):
        used_clusters = {re.match(r"(spare_b\d+_r\d+_c\d+)_", inst).group(1) for inst in used
                         if owners.get(re.match(r"(spare_b\d+_r\d+_c\d+)_", inst).group(1)) == unit}
        print(f"spare usage: {unit}: {len(record['clusters'])} clusters, {len(used_clusters)} in use, "
              f"{sum(record['used'].values())} cells used, {sum(record['left'].values())} left "
              f"({', '.join(f'{kind} {count}' for kind, count in sorted(record['left'].items()))})")
    print(f"spare usage: {len(used)} spare cells in use")


if __name__ == "__main__":
    main()
