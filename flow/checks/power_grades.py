#!/usr/bin/env python3
"""Power of both levels at both speed grades, by sign-off's classes and with the banks' hand count.

Exits 2 when a report, figure, activity or netlist is missing or unreadable,
or when a top counted a partition run other than its own grade's.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402
import memory_power  # noqa: E402
import power_split  # noqa: E402
from memory_power import Unreadable  # noqa: E402

PARTITION = "subarray"
TOP = "rx_core"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# grade, suffix of its sign-off runs, the partition's design file
GRADES = [("136", "", "designs/subarray.json"), ("160", "_160", "designs/subarray_160.json")]

# the top counts each partition at its report's power_mw; a wider gap means
# that it read another run
COUNTED_TOLERANCE = 0.001

ROWS = [("power_mw", "power"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
        ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
        ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")]


def partitions_in(netlist):
    cells = power_split.read_connections(netlist).values()
    copies = sum(1 for cell, _ in cells if cell == PARTITION)
    if copies == 0:
        raise Unreadable(f"{netlist}: no instance of {PARTITION}")
    return copies


def grade_figures(build, libs, grade, suffix, design, copies):
    signoff = Path(build) / "signoff"
    partition = power_split.read_report(signoff / f"{PARTITION}{suffix}" / "report.json")
    top = power_split.read_report(signoff / f"{TOP}{suffix}" / "report.json")
    for figures, level in ((partition, PARTITION), (top, TOP)):
        period = 1000.0 / int(grade)
        if abs(figures["period_clk_core_ns"] - round(period, 3)) > 0.002:
            raise Unreadable(f"{level}{suffix}: clk_core period {figures['period_clk_core_ns']} ns is not the {grade} MHz grade's")
    counted = top["macro_power_mw"]
    expected = copies * partition["power_mw"]
    if abs(counted - expected) > COUNTED_TOLERANCE * expected:
        raise Unreadable(f"{TOP}{suffix} counts its partitions at {counted:.3f} mW, "
                         f"{copies} x {PARTITION}{suffix} is {expected:.3f} mW")
    activity = signoff / f"{PARTITION}{suffix}" / "activity" / "activity.tcl"
    try:
        _, _, _, banks = memory_power.count_banks(libs, str(Path(build) / PARTITION / "final.v"), str(activity), design, MACRO)
    except Unreadable as error:
        raise Unreadable(f"banks at {grade} MHz: {error}")
    hand = sum(result["total_w"] for _, result in banks) * 1e3
    partition_hand = partition["power_mw"] - partition["macro_power_mw"] + hand
    own = top["power_mw"] - top["macro_power_mw"]
    return {"partition": partition, "top": top, "hand": hand, "partition_hand": partition_hand,
            "own": own, "core_hand": own + copies * partition_hand}


def power_table(build, libs):
    """Rows of both levels' figures at every grade, and a line a grade."""
    copies = partitions_in(Path(build) / TOP / "final.v")
    found = {grade: grade_figures(build, libs, grade, suffix, design, copies) for grade, suffix, design in GRADES}
    grades = [grade for grade, _, _ in GRADES]

    def mw(value):
        return f"{value:.3f}"

    rows = []
    for key, label in ROWS:
        rows.append([label] + [mw(found[grade][level][key]) for level in ("partition", "top") for grade in grades])
    rows.append(["banks, hand count"] + [mw(found[grade]["hand"]) for grade in grades]
                + [mw(copies * found[grade]["hand"]) for grade in grades])
    rows.append(["power with the banks' hand count"] + [mw(found[grade]["partition_hand"]) for grade in grades]
                + [mw(found[grade]["core_hand"]) for grade in grades])
    rows.append(["top's own logic (power less macro)"] + ["" for _ in grades] + [mw(found[grade]["own"]) for grade in grades])
    header = ["figure (mW)"] + [f"{level} {grade} MHz" for level in (PARTITION, TOP) for grade in grades]
    lines = [f"power: {grade} MHz: {PARTITION} {found[grade]['partition']['power_mw']:.3f} mW, "
             f"{found[grade]['partition_hand']:.3f} mW with the banks' hand count ({found[grade]['hand']:.3f} mW); "
             f"{TOP} {found[grade]['top']['power_mw']:.3f} mW, {found[grade]['core_hand']:.3f} mW with it, "
             f"own logic {found[grade]['own']:.3f} mW" for grade in grades]
    return cell_classes.table(header, rows), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--libs", default="build/tech/lib_typ.list")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()
    try:
        table, lines = power_table(options.build, options.libs)
    except Unreadable as error:
        print(f"power grades: cannot count: {error}", file=sys.stderr)
        return 2
    Path(options.table).parent.mkdir(parents=True, exist_ok=True)
    Path(options.table).write_text(table + "\n")
    for line in lines:
        print(f"power grades: {line}")
    print(f"power grades: table in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
