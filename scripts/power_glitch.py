#!/usr/bin/env python3

import argparse
import csv
import json
import os
import sys

from power_ratios import CheckError, need_file
from power_split import KINDS, SHORT, UNITS


def read_split(folder, activity):
    record_path = need_file(os.path.join(folder, "split.json"), f"record of the {activity} split")
    with open(record_path) as handle:
        record = json.load(handle)
    if record.get("activity") != activity:
        raise CheckError(f"{record_path} is a split of the {record.get('activity')} activity, {activity} expected")
    if not record.get("passed"):
        raise CheckError(f"{record_path} records a split that failed its own check")
    tables = {}
    for window in record["windows"]:
        path = need_file(os.path.join(folder, f"{window}_split.csv"), f"{activity} split of {window}")
        with open(path) as handle:
            rows = {row["unit"]: row for row in csv.DictReader(handle)}
        if set(rows) != set(UNITS) | {"total"}:
            raise CheckError(f"{path} does not hold the units of the split")
        columns = [kind.replace(" ", "_") + "_mw" for kind in KINDS] + ["cells_mw"]
        try:
            tables[window] = {unit: [float(row[column]) for column in columns] for unit, row in rows.items()}
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: no kinds of the split ({error})")
    return record, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--zero-delay", required=True, help="folder of the split on the zero-delay activity")
    parser.add_argument("--timed", required=True, help="folder of the split on the timed activity")
    parser.add_argument("--out", required=True)
    parser.add_argument("--show", default="workload")
    options = parser.parse_args()

    try:
        zero, zero_tables = read_split(options.zero_delay, "zero-delay")
        timed, timed_tables = read_split(options.timed, "timed")
        for key, what in (("def_sha256", "layout"), ("spef_sha256", "parasitics")):
            if zero[key] != timed[key]:
                raise CheckError(f"the splits are of different {what}s: {zero['def']} ({zero[key][:12]}) "
                                 f"and {timed['def']} ({timed[key][:12]})")
        windows = [window for window in zero["windows"] if window in timed["windows"]]
        if not windows:
            raise CheckError("the two splits share no window")

        # another grade or bench seed moves the windows
        for window in windows:
            if zero["window_ns"][window] != timed["window_ns"][window]:
                raise CheckError(f"{window}: the splits' windows differ, {zero['window_ns'][window]} ns zero-delay "
                                 f"and {timed['window_ns'][window]} ns timed")
    except CheckError as error:
        print(f"power glitch: FAIL, {error}")
        return 1

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "glitch.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "unit"] + [kind.replace(" ", "_") + "_mw" for kind in KINDS] +
                        ["cells_mw", "zero_delay_mw", "timed_mw"])
        for window in windows:
            for unit in UNITS + ["total"]:
                difference = [late - early for late, early in zip(timed_tables[window][unit], zero_tables[window][unit])]
                writer.writerow([window, unit] + [f"{value:.6f}" for value in difference] +
                                [f"{zero_tables[window][unit][-1]:.6f}", f"{timed_tables[window][unit][-1]:.6f}"])

    print(f"power glitch: {zero['def']} ({zero['stage']}), timed {timed['power_dir']} less zero-delay "
          f"{zero['power_dir']}, mW at slow 1.08 V 125 C")
    shown = options.show if options.show in windows else windows[0]
    print(f"\n  {shown} window by unit and kind; unit totals of the other windows on the right")
    others = [window for window in windows if window != shown]
    print(f"  {'unit':<16}" + "".join(f"{label:>8}" for label in SHORT) + f"{'total':>9}{'share':>8}" +
          "".join(f"{window:>10}" for window in others))
    for unit in UNITS + ["total"]:
        difference = [late - early for late, early in zip(timed_tables[shown][unit], zero_tables[shown][unit])]
        base = zero_tables[shown][unit][-1]
        share = f"{100.0 * difference[-1] / base:>7.1f}%" if base else f"{'-':>8}"
        print(f"  {unit:<16}" + "".join(f"{value:>8.3f}" for value in difference[:-1]) + f"{difference[-1]:>9.3f}" +
              share + "".join(f"{timed_tables[window][unit][-1] - zero_tables[window][unit][-1]:>10.3f}"
                              for window in others))
    for window in windows:
        print(f"  {window}: zero-delay {zero_tables[window]['total'][-1]:.4f} mW, timed "
              f"{timed_tables[window]['total'][-1]:.4f} mW, glitch and delay "
              f"{timed_tables[window]['total'][-1] - zero_tables[window]['total'][-1]:+.4f} mW")
    print(f"power glitch: PASS, {len(windows)} windows in {options.out}/glitch.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
