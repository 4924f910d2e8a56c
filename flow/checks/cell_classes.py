#!/usr/bin/env python3
"""Cells and area by class, synthesized against placed, as RST tables.

usage: cell_classes.py --lef LEF [--lef LEF ...] [--build DIR] [--stage NAME] LEVEL...
"""

import argparse
import re
import sys
from pathlib import Path

CLASSES = [
    "logic",
    "flops",
    "clock gates",
    "memories",
    "partitions",
    "clock tree buffers and inverters",
    "reset and scan enable trees",
    "repair buffers",
    "logic restructured by repair",
    "hold buffers",
    "antenna diodes",
    "tie cells",
    "spare cells",
    "fill, decap and tap cells",
    "other",
]
MACROS = ("memories", "partitions")
NOT_COUNTED = MACROS + ("fill, decap and tap cells",)

FILL = re.compile(r"sg13g2_(fill|decap|tap)")
FLOP = re.compile(r"sg13g2_(s?dfr|s?dfbb|dl[hl])")
SPARE = re.compile(r"spare_(\d+|revision)_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
ANTENNA = re.compile(r"sg13g2_antenna")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
DELAY = re.compile(r"sg13g2_dlygate")
CLOCK_TREE = re.compile(r"(clkbuf|clkload|clkinv)")
PLANNED_TREE = re.compile(r"(reset_buffer_|scan_en_buffer_|mouth_\d_|rst_n_\d|scan_en_\d|mouth_\d+_(rst_n|scan_en)_)")
HOLD = re.compile(r"hold")
REPAIR = re.compile(r"(rebuffer|split|load_slew|fanout|max_cap|max_length|wire|input|output)\d")
RESTRUCTURED = re.compile(r"(remap|clone)\d")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def read_synthesized(path):
    cells = {}
    for master, name in INSTANCE.findall(Path(path).read_text()):
        if master not in KEYWORDS:
            cells[name.lstrip("\\")] = master
    return cells


def read_placed(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}


def classify(name, master, blocks, synthesized):
    if FILL.match(master):
        return "fill, decap and tap cells"
    if master in blocks:
        return "memories" if master.startswith("RM_") else "partitions"
    if SPARE.match(name):
        return "spare cells"
    if ANTENNA.match(master):
        return "antenna diodes"
    if TIE.match(master):
        return "tie cells"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if CLOCK_TREE.match(name):
        return "clock tree buffers and inverters"
    if PLANNED_TREE.match(name):
        return "reset and scan enable trees"
    # port and repair buffers that hold repair turned into delay cells now serve hold
    if HOLD.match(name) or DELAY.match(master):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    if RESTRUCTURED.match(name):
        return "logic restructured by repair"
    if name in synthesized:
        return "logic"
    return "other"


def tally(cells, sizes, blocks, synthesized):
    counts = {name: [0, 0.0] for name in CLASSES}
    for name, master in cells.items():
        if master not in sizes:
            sys.exit(f"cell_classes: no LEF gives the size of {master}")
        entry = counts[classify(name, master, blocks, synthesized)]
        entry[0] += 1
        entry[1] += sizes[master]
    return counts


def counted(counts):
    cells = sum(counts[name][0] for name in CLASSES if name not in NOT_COUNTED)
    area = sum(counts[name][1] for name in CLASSES if name not in NOT_COUNTED)
    return cells, area


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) if column == 0 else text.rjust(width)
                              for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    header = ["class", "synthesized", "area (um2)", "placed", "area (um2)"]
    totals = {}
    for level in args.levels:
        synthesized = read_synthesized(f"{args.build}/{level}/synth.v")
        placed = read_placed(f"{args.build}/{level}/{args.stage}.def")
        before = tally(synthesized, sizes, blocks, synthesized)
        after = tally(placed, sizes, blocks, synthesized)
        rows = [[name, f"{before[name][0]:,}", f"{before[name][1]:,.0f}", f"{after[name][0]:,}", f"{after[name][1]:,.0f}"]
                for name in CLASSES]
        totals[level] = (counted(before), counted(after), sum(1 for master in placed.values() if master in blocks))
        (cells_before, area_before), (cells_after, area_after), _ = totals[level]
        rows.append(["cells, without macros and fill", f"{cells_before:,}", f"{area_before:,.0f}",
                     f"{cells_after:,}", f"{area_after:,.0f}"])
        removed = sum(1 for name in synthesized if name not in placed)
        changed = sum(1 for name, master in synthesized.items() if placed.get(name, master) != master)
        print(f"{level}, {args.build}/{level}/synth.v against {args.build}/{level}/{args.stage}.def")
        print()
        print(table(header, rows))
        print()
        print(f"{level}: {removed:,} synthesized cells removed, {changed:,} kept with another master")
        print()

    if "subarray" in totals and "rx_core" in totals:
        copies = totals["rx_core"][2]
        (sub_before, sub_area_before), (sub_after, sub_area_after), _ = totals["subarray"]
        (top_before, top_area_before), (top_after, top_area_after), _ = totals["rx_core"]
        rows = [
            [f"subarray, {copies} copies", f"{copies * sub_before:,}", f"{copies * sub_area_before:,.0f}",
             f"{copies * sub_after:,}", f"{copies * sub_area_after:,.0f}"],
            ["rx_core, own cells", f"{top_before:,}", f"{top_area_before:,.0f}", f"{top_after:,}", f"{top_area_after:,.0f}"],
            ["core", f"{copies * sub_before + top_before:,}", f"{copies * sub_area_before + top_area_before:,.0f}",
             f"{copies * sub_after + top_after:,}", f"{copies * sub_area_after + top_area_after:,.0f}"],
        ]
        print("all levels, cells without macros and fill")
        print()
        print(table(["level", "synthesized", "area (um2)", "placed", "area (um2)"], rows))


if __name__ == "__main__":
    main()
