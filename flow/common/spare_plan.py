#!/usr/bin/env python3
"""Spare module sites of a level, on a grid derived from the level's shapes.

usage: spare_plan.py --level subarray|rx_core --floorplan FLOORPLAN.def
           --lef LEF [--lef LEF ...] [--registers ROUTED.def] [--out SITES.tcl]

The floorplan gives the rows, the macros and the regions. Each level's areas
of standard cells get a grid whose worst Manhattan distance from any point
of the area to the nearest module centre stays within the reach; module
centres are moved to the middle between two power strap pairs. With a
routed layout, the distance from each of its registers to the nearest
module is printed by area. Exits 2 on a file that cannot be read, 1 when a
register lies beyond the reach.
"""

import argparse
import math
import re
import sys

REACH = 200.0
HALO = 5.0
STRAP_MARGIN = 1.5
MODULE_WIDTH = 38.0
MODULE_HEIGHT = 3 * 3.78
REGISTER = re.compile(r"^sg13g2_s?dfrbp")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


class Def:
    def __init__(self, path, sizes):
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Unreadable(f"{path}: no UNITS")
        self.dbu = float(units.group(1))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, _, count, step = match.groups()
            x0 = int(x) / self.dbu
            self.rows.append((x0, int(y) / self.dbu, x0 + int(count) * int(step) / self.dbu))
        if not self.rows:
            raise Unreadable(f"{path}: no rows")
        self.regions = {}
        section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
        if section:
            for match in re.finditer(r"- (\S+)((?:\s*\( -?\d+ -?\d+ \))+)", section.group(1)):
                points = [int(value) / self.dbu for value in re.findall(r"-?\d+", match.group(2))]
                self.regions[match.group(1)] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path}: no COMPONENTS")
        self.pins = []
        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        if pins:
            for entry in pins.group(1).split(";"):
                match = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
                if match:
                    self.pins.append((match.group(1), int(match.group(2)) / self.dbu, int(match.group(3)) / self.dbu))
        self.straps = []
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
            width, x0, y0, x1, y1 = match.groups()
            if x1 in ("*", x0) and y1 != "*":
                half = int(width) / 2 / self.dbu + STRAP_MARGIN
                self.straps.append((int(x0) / self.dbu - half, int(x0) / self.dbu + half))
        self.straps = sorted(set(self.straps))
        self.components = []
        for entry in section.group(1).split(";"):
            match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                raise Unreadable(f"{path}: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            self.components.append((name, master, x0, y0, x0 + width, y0 + height))
        self.row_height = min(abs(a[1] - b[1]) for a, b in zip(self.rows, self.rows[1:]) if a[1] != b[1])
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[1] for r in self.rows) + self.row_height)

    def macros(self, prefix):
        return [c for c in self.components if c[1].startswith(prefix)]


def strap_window(x, straps):
    """The point nearest to x at which a module stands clear of the straps."""
    best = None
    for (_, left), (right, _) in zip(straps, straps[1:]):
        low, high = left + MODULE_WIDTH / 2, right - MODULE_WIDTH / 2
        if low > high:
            continue
        point = min(max(x, low), high)
        if best is None or abs(point - x) < abs(best - x):
            best = point
    if best is None:
        raise Unreadable("floorplan: no TopMetal1 straps")
    return best


def grid(left, bottom, right, top, columns, rows):
    width = (right - left) / columns
    height = (top - bottom) / rows
    return [(left + (i + 0.5) * width, bottom + (j + 0.5) * height) for j in range(rows) for i in range(columns)]


def fit_rows(y, low, high, row_height, core_bottom):
    """Bottom of three whole rows near y within [low, high]."""
    first = core_bottom + math.ceil((low - core_bottom) / row_height - 1e-6) * row_height
    last = core_bottom + math.floor((high - core_bottom) / row_height + 1e-6) * row_height - 3 * row_height
    bottom = core_bottom + round((y - MODULE_HEIGHT / 2 - core_bottom) / row_height) * row_height
    return min(max(bottom, first), last)


def subarray_sites(layout):
    core_left, core_bottom, core_right, core_top = layout.core
    banks = layout.macros("RM_IHPSG13_2P")
    if len(banks) != 4:
        raise Unreadable(f"subarray floorplan: {len(banks)} banks")
    column_left = max(b[4] for b in banks) + HALO
    column_left = min(r[0] for r in layout.rows if r[0] > core_left + 1.0 and r[0] >= column_left - 1.0)
    band_bottom = max(b[5] for b in banks) + HALO
    sites = []

    # column to the right of the banks, the band above them
    areas = [("column", column_left, core_bottom, core_right, core_top, 4, 5, None),
             ("band", core_left, band_bottom, column_left, core_top, 4, 1, None)]
    for area, left, bottom, right, top, columns, rows, region in areas:
        for x, y in grid(left, bottom, right, top, columns, rows):
            x = min(max(strap_window(x, layout.straps), left + MODULE_WIDTH / 2), right - MODULE_WIDTH / 2)
            y = fit_rows(y, bottom, top, layout.row_height, core_bottom) + MODULE_HEIGHT / 2
            sites.append((area, x, y, region))

    # channels: two modules in the channel's rows and one in its mouth,
    # on alternate sides of the lane so that both capture rows are near one
    for channel in sorted(name for name in layout.regions if name.startswith("channel_")):
        index = channel.split("_")[1]
        boxes = sorted(layout.regions[channel], key=lambda box: box[1])
        mouth = sorted(layout.regions[f"mouth_{index}"], key=lambda box: box[1])
        left, right = boxes[0][0], boxes[0][2]
        for number, (x, box, region) in enumerate([(left + (right - left) * 0.2, boxes[1], channel),
                                                    (left + (right - left) * 0.65, boxes[0], channel),
                                                    ((mouth[0][0] + mouth[0][2]) / 2, mouth[1], f"mouth_{index}")]):
            x = strap_window(x, layout.straps)
            x = min(max(x, box[0] + MODULE_WIDTH / 2), box[2] - MODULE_WIDTH / 2)
            near_lane = box[1] if box is not boxes[0] and box is not mouth[0] else box[3] - MODULE_HEIGHT
            y = fit_rows(near_lane + MODULE_HEIGHT / 2, box[1], box[3], layout.row_height, core_bottom) + MODULE_HEIGHT / 2
            sites.append((f"channel {index}", x, y, region))
    return [(f"spare_{number}", x, y, region, "clk_core", area) for number, (area, x, y, region) in enumerate(sites)]


def rx_core_sites(layout):
    core_left, core_bottom, core_right, core_top = layout.core
    partitions = layout.macros("subarray")
    if len(partitions) != 4:
        raise Unreadable(f"rx_core floorplan: {len(partitions)} partitions")
    lower = max(p[5] for p in partitions if p[3] < (core_bottom + core_top) / 2)
    upper = min(p[3] for p in partitions if p[3] > (core_bottom + core_top) / 2)
    strip_rows = [r for r in layout.rows if lower <= r[1] < upper and r[2] - r[0] > (core_right - core_left) / 4]
    left = min(r[0] for r in strip_rows)
    right = max(r[2] for r in strip_rows)
    bottom = min(r[1] for r in strip_rows)
    top = max(r[1] for r in strip_rows) + layout.row_height

    # one row along the strip, at the fewest modules whose sites, once
    # clear of the straps, leave no point of the strip beyond the reach
    y = fit_rows((bottom + top) / 2, bottom, top, layout.row_height, core_bottom) + MODULE_HEIGHT / 2
    across = max(y - bottom, top - y)
    columns = math.ceil((right - left) / (2 * (REACH - across)))
    while True:
        points = [min(max(strap_window(x, layout.straps), left + MODULE_WIDTH / 2), right - MODULE_WIDTH / 2)
                  for x, _ in grid(left, bottom, right, top, columns, 1)]
        along = max([points[0] - left, right - points[-1]] + [(b - a) / 2 for a, b in zip(points, points[1:])])
        if along + across <= REACH:
            break
        columns += 1
    sites = [("strip", x, y, None, "clk_core") for x in points]

    # the fabric domain's two modules in the strip's lower rows over the
    # first half of the AHB-Lite ports, where the slave and the bridge stand
    ports = [x for name, x, y in layout.pins if name.startswith("ahb_")]
    if not ports:
        raise Unreadable("rx_core floorplan: no ahb_ ports")
    for share in (0.1, 0.45):
        x = strap_window(min(ports) + share * (max(ports) - min(ports)), layout.straps)
        sites.append(("fabric", x, fit_rows(bottom, bottom, top, layout.row_height, core_bottom) + MODULE_HEIGHT / 2,
                      None, "clk_fabric"))
    return [(f"spare_{number}", x, y, region, clock, area) for number, (area, x, y, region, clock) in enumerate(sites)]


def reach(layout, sites, registers):
    """Distance from each register of a routed layout to the nearest module."""
    rows = []
    for name, master, x0, y0, x1, y1 in registers.components:
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, site = min((abs(x - sx) + abs(y - sy), site) for site, sx, sy, *_ in sites)
        rows.append((name, x, y, distance, site))
    return rows


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(math.ceil(fraction * len(values))) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["subarray", "rx_core"])
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        layout = Def(args.floorplan, sizes)
        sites = subarray_sites(layout) if args.level == "subarray" else rx_core_sites(layout)
        registers = Def(args.registers, sizes) if args.registers else None
    except Unreadable as error:
        print(f"spare_plan: {error}", file=sys.stderr)
        return 2

    counts = {}
    for *_, area in sites:
        counts[area] = counts.get(area, 0) + 1
    print(f"{args.level}: {len(sites)} modules, " + ", ".join(f"{count} {area}" for area, count in counts.items()))
    for name, x, y, region, clock, area in sites:
        print(f"  {name:9s} {area:10s} ({x:8.2f}, {y:8.2f}) {region or '-':10s} {clock}")

    status = 0
    if registers:
        rows = reach(layout, sites, registers)
        if not rows:
            print("spare_plan: no registers in the layout", file=sys.stderr)
            return 2
        distances = [row[3] for row in rows]
        worst = max(rows, key=lambda row: row[3])
        print(f"reach over {len(rows)} registers: worst {worst[3]:.1f} um ({worst[0]} at "
              f"{worst[1]:.1f}, {worst[2]:.1f} to {worst[4]}), 95th percentile {percentile(distances, 0.95):.1f} um")
        units = {}
        for name, x, y, distance, site in rows:
            units.setdefault(name.split(".")[0], []).append(distance)
        for unit, values in sorted(units.items()):
            print(f"  {unit:28s} {len(values):5d} registers, worst {max(values):6.1f} um, 95th {percentile(values, 0.95):6.1f} um")
        beyond = [row for row in rows if row[3] > REACH]
        if beyond:
            print(f"spare_plan: {len(beyond)} registers beyond {REACH:.0f} um", file=sys.stderr)
            status = 1

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# generated by flow/common/spare_plan.py from the {args.level} floorplan; make spare-sites writes it again\n")
            handle.write("set spare_sites {\n")
            for name, x, y, region, clock, area in sites:
                handle.write(f"    {{{name} {x:.2f} {y:.2f} {{{region or ''}}} {clock}}}\n")
            handle.write("}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
