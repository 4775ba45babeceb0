#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True, help="the DEF that the views were written from")
    parser.add_argument("--gds", type=Path, required=True, help="the flow's GDS that the hand-off copies")
    arguments = parser.parse_args()

    report = json.loads((arguments.record / "report.json").read_text())
    judged = report["inputs"]
    faults = []

    # the reports belong to the views only if sign-off judged this very layout
    for path in (arguments.layout, arguments.gds):
        recorded = judged.get(str(path))
        if recorded is None:
            faults.append(f"{path} is not among the inputs of the sign-off record")
        elif recorded != digest(path):
            faults.append(f"{path} differs from the one that the sign-off record judged")

    checks = report["checks"]
    figures = report["figures"]
    lines = [
        f"{report['name']} hand-off views",
        "",
        f"layout: {arguments.layout} (sha256 {digest(arguments.layout)})",
        f"sign-off record: {arguments.record}, verdict {report['verdict']}",
        "",
        "views:",
    ]
    for path in sorted(arguments.views.glob("*")):
        if path.is_file() and path.name != "index.txt":
            lines.append(f"  {path.name}  {path.stat().st_size} bytes  sha256 {digest(path)}")

    lines += ["", "reports of the sign-off record:"]
    for path in sorted((arguments.views / "reports").rglob("*")):
        if path.is_file():
            lines.append(f"  {path.relative_to(arguments.views)}  {path.stat().st_size} bytes")
    lines.append("")
    for name in ("power", "ir"):
        for item in checks[name]["items"]:
            lines.append(f"  {name} {item['name']}: {item['status']}, {item['text']}")
        for note in checks[name].get("notes", []):
            lines.append(f"  {name} note: {note}")
    lines.append(f"  power by group: internal {figures['internal_power_mw']:.2f} mW, switching "
                 f"{figures['switching_power_mw']:.2f} mW, leakage {figures['leakage_power_mw']:.3f} mW, "
                 f"macros {figures['macro_power_mw']:.2f} mW")

    (arguments.views / "index.txt").write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"handoff index: {fault}")
    print(f"handoff index: wrote {arguments.views / 'index.txt'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
