#!/usr/bin/env python3
"""Release 1.4 targets of both levels: power with and without the banks' hand count, the top's own logic, placed cells and setup slack.

usage: power_targets.py --lef LEF [--lef LEF ...] [--build DIR] [--signoff DIR] [--top NAME]

Exits 1 when a target is missed and 2 when a figure is missing or an input
cannot be read.
"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402
import memory_power  # noqa: E402

PARTITION = "subarray"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the figures with the banks' hand count, which sign-off does not hold, and
# the cells of release 1.3 with the spares of release 1.7's plan (spare
# cells record)
PARTITION_WITH_BANKS_MW = 22.04
CORE_WITH_BANKS_MW = 94.47
TOP_OWN_LOGIC_MW = 6.30
PLACED_CELLS = {"partition": 25443 + 556, "top": 8854 + 305}

CLASSES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "internal_power_mw",
           "switching_power_mw", "leakage_power_mw", "macro_power_mw", "power_mw"]


class Unreadable(Exception):
    pass


def read_figures(path):
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(figures, dict):
        raise Unreadable(f"{path}: figures is no table")
    return figures


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable(f"{path}: no figure {name}")
    return float(value)


def goals(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    found = {}
    for goal in config.get("goal", []):
        found[goal.get("figure")] = goal
    for name, bound in (("power_mw", "max"), ("setup_slack_ns", "min")):
        if name not in found or bound not in found[name]:
            raise Unreadable(f"{path}: no {bound} goal on {name}")
    return found["power_mw"]["max"], found["setup_slack_ns"]["min"]


def placed_cells(build, level, lefs):
    try:
        sizes, blocks = cell_classes.read_sizes(lefs)
        synthesized = cell_classes.read_synthesized(f"{build}/{level}/synth.v")
        placed = cell_classes.read_placed(f"{build}/{level}/final.def")
    except (OSError, AttributeError) as error:
        raise Unreadable(f"{build}/{level}: {error}")
    cells, _ = cell_classes.counted(cell_classes.tally(placed, sizes, blocks, synthesized))
    partitions = sum(1 for master in placed.values() if master == PARTITION)
    return cells, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="sign-off's output folders, by level; default BUILD/signoff")
    parser.add_argument("--top", default="rx_core", help="the top's level name in BUILD and in the sign-off folders")
    parser.add_argument("--partition-config", default=f"signoff/{PARTITION}.toml")
    parser.add_argument("--top-config", default="signoff/rx_core.toml")
    parser.add_argument("--design", default=f"designs/{PARTITION}.json")
    options = parser.parse_args()
    signoff = options.signoff or f"{options.build}/signoff"
    partition_report = f"{signoff}/{PARTITION}/report.json"
    top_report = f"{signoff}/{options.top}/report.json"

    try:
        partition_power_goal, partition_setup_goal = goals(options.partition_config)
        top_power_goal, top_setup_goal = goals(options.top_config)
        partition = read_figures(partition_report)
        top = read_figures(top_report)
        classes = [(name, figure(partition, name, partition_report), figure(top, name, top_report)) for name in CLASSES]
        partition_setup = figure(partition, "setup_slack_ns", partition_report)
        top_setup = figure(top, "setup_slack_ns", top_report)
        partition_cells, _ = placed_cells(options.build, PARTITION, options.lef)
        top_cells, copies = placed_cells(options.build, options.top, options.lef)
        if copies == 0:
            raise Unreadable(f"{options.build}/{options.top}/final.def: no instance of {PARTITION}")
        _, _, _, banks = memory_power.count_banks(f"{options.build}/tech/lib_typ.list", f"{options.build}/{PARTITION}/final.v",
                                                  f"{signoff}/{PARTITION}/activity/activity.tcl", options.design, MACRO)
    except (Unreadable, memory_power.Unreadable) as error:
        print(f"power targets: cannot check: {error}")
        return 2
    except SystemExit as error:
        print(f"power targets: cannot check: {error}")
        return 2

    values = {name: (low, high) for name, low, high in classes}
    partition_power = values["power_mw"][0]
    top_power = values["power_mw"][1]
    partition_banks = values["macro_power_mw"][0]
    hand_count = sum(result["total_w"] for _, result in banks) * 1e3
    partition_with_banks = partition_power - partition_banks + hand_count
    core_with_banks = top_power - copies * partition_banks + copies * hand_count
    top_own = top_power - copies * partition_power

    print(f"power targets: {partition_report} and {top_report}, {copies} partitions")
    print(f"power targets: banks of a partition {partition_banks:.2f} mW at sign-off, {hand_count:.2f} mW by hand count")
    print(f"power targets: partition with the hand count = {partition_power:.2f} - {partition_banks:.2f} + {hand_count:.2f}"
          f" = {partition_with_banks:.2f} mW")
    print(f"power targets: core with the hand count = {top_power:.2f} - {copies} x {partition_banks:.2f} + {copies} x {hand_count:.2f}"
          f" = {core_with_banks:.2f} mW")
    print(f"power targets: top's own logic = {top_power:.2f} - {copies} x {partition_power:.2f} = {top_own:.2f} mW")
    print()
    print(f"{'sign-off figure (mW)':<24} {'subarray':>9} {options.top:>11}")
    for name, low, high in classes:
        print(f"{name:<24} {low:9.3f} {high:11.3f}")
    print()

    rows = [
        ("partition power_mw", partition_power, "<=", partition_power_goal, "mW"),
        ("partition with banks' hand count", partition_with_banks, "<=", PARTITION_WITH_BANKS_MW, "mW"),
        ("top power_mw", top_power, "<=", top_power_goal, "mW"),
        ("core with banks' hand count", core_with_banks, "<=", CORE_WITH_BANKS_MW, "mW"),
        ("top's own logic", top_own, "<=", TOP_OWN_LOGIC_MW, "mW"),
        ("partition setup slack", partition_setup, ">=", partition_setup_goal, "ns"),
        ("top setup slack", top_setup, ">=", top_setup_goal, "ns"),
        ("partition placed cells", partition_cells, "<=", PLACED_CELLS["partition"], "cells"),
        ("top placed cells", top_cells, "<=", PLACED_CELLS["top"], "cells"),
    ]
    missed = 0
    print(f"{'':6}{'target':<34} {'measured':>10}    {'limit':>10}")
    for name, value, relation, limit, unit in rows:
        met = value <= limit if relation == "<=" else value >= limit
        missed += not met
        number = "{:,.0f}" if unit == "cells" else "{:.3f}"
        print(f"{'ok' if met else 'FAIL':<6}{name:<34} {number.format(value):>10} {relation} {number.format(limit):>10} {unit}")
    print(f"power targets: {len(rows) - missed} of {len(rows)} met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
