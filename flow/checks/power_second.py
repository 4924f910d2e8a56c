#!/usr/bin/env python3
"""Power of the measured and the second windows on the simulator's activity, against sign-off.

usage: power_second.py [--build DIR] [--top LEVEL] --reports DIR --tables FILE

Reads DIR/NAME.rpt (the power report of each window) and DIR/NAME.log (the
simulation that gave its activity) for the partition's measured and second
windows and the top's workload and second runs. Exits 2 when a file is
missing or a line cannot be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import table

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
WINDOWS = [
    ("subarray_measured", "partition, workload run, blocks 64 and 65 (sign-off's window)"),
    ("subarray_second", "partition, workload run, blocks 62 and 63"),
    ("top_workload", "top's own logic, workload run (5 blocks)"),
    ("top_second", "top's own logic, workload run of 8 blocks"),
]


class Unreadable(Exception):
    pass


def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"power report {path}: {error}")
    groups = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: unparsed line")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unreadable(f"power report {path}: no row {missing[0]}")
    return groups


def read_window(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"simulation log {path}: {error}")
    match = re.search(r"^WINDOW complete, ([\d.]+) (?:ns )?to (?:the end of the run at )?([\d.]+) ns$", text, re.M)
    if not match or re.search(r"^(ERROR|BENCH FAIL)", text, re.M):
        raise Unreadable(f"simulation log {path}: no complete window, or the bench failed")
    return float(match.group(1)), float(match.group(2))


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "macro_power_mw", "period_clk_core_ns")}
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"sign-off report {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", default="rx_core")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--tables", required=True)
    options = parser.parse_args()

    try:
        partition = read_figures(Path(options.build) / "signoff" / "subarray" / "report.json")
        top = read_figures(Path(options.build) / "signoff" / options.top / "report.json")
        measured = {name: (read_power(Path(options.reports) / f"{name}.rpt"), read_window(Path(options.reports) / f"{name}.log"))
                    for name, _ in WINDOWS}
    except Unreadable as error:
        print(f"power second: cannot compare: {error}", file=sys.stderr)
        return 2

    # sign-off's figure for the window that it measures; the top's own logic is its power less the partitions
    signoff = {"subarray_measured": partition["power_mw"], "top_workload": top["power_mw"] - top["macro_power_mw"]}
    calibration = {"subarray": signoff["subarray_measured"] / measured["subarray_measured"][0]["Total"][3],
                   "top": signoff["top_workload"] / measured["top_workload"][0]["Total"][3]}
    rows = []
    for name, title in WINDOWS:
        groups, (start, end) = measured[name]
        cycles = (end - start) / partition["period_clk_core_ns"]
        total = groups["Total"][3]
        scaled = total * calibration[name.split("_")[0]]
        rows.append([title, f"{cycles:,.0f}", *(f"{groups[group][3]:.3f}" for group in GROUPS[:3]), f"{total:.3f}",
                     f"{signoff[name]:.3f}" if name in signoff else "", f"{scaled:.3f}"])
    header = ["window", "cycles", "sequential", "combinational", "clock", "mW", "sign-off mW", "at sign-off's scale"]
    copies = round(top["macro_power_mw"] / partition["power_mw"])
    first = measured["top_workload"][0]["Total"][3] * calibration["top"] + copies * partition["power_mw"]
    second = (measured["top_second"][0]["Total"][3] * calibration["top"]
              + copies * measured["subarray_second"][0]["Total"][3] * calibration["subarray"])
    rows.append([f"core, top's own logic and {copies} partitions", "", "", "", "", "", f"{top['power_mw']:.3f}", f"{first:.3f}"])
    rows.append([f"core on the second window and run", "", "", "", "", "", "", f"{second:.3f}"])
    Path(options.tables).write_text(table(header, rows) + "\n")

    for name, title in WINDOWS:
        total = measured[name][0]["Total"][3]
        print(f"power second: {name} {total:.4f} mW" + (f", sign-off {signoff[name]:.4f} mW ({100 * (total / signoff[name] - 1):+.2f}%)"
                                                       if name in signoff else ""))
    print(f"power second: core {first:.3f} mW on the measured window and run, {second:.3f} mW on the second ones, "
          f"at sign-off's scale; table in {options.tables}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
