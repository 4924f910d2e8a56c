#!/usr/bin/env python3
"""Revision field of the ID register, read from its tie cells in a netlist.

usage: revision_cells.py [--expect VALUE] NETLIST.v

Exits 1 when a bit lacks its own tie cell with one load into the read mux,
or the field is not VALUE (0x01), and 2 when the netlist cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

FIELD_LOW = 8
BITS = 8
TIE = "u_core_regs.u_revision.g_bit[{bit}].g_tie.u_cell"
READ_REGISTER = "u_core_regs.top_read_data[{bit}]"
TIE_PINS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
OUTPUT_PINS = {"GCLK", "L_HI", "L_LO", "Q", "Q_N", "X", "Y", "Z"}
REGISTER = re.compile(r"sg13g2_(s?dfr|s?dfbb|dl[hl])")
CONE_DEPTH = 6

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME}(?:\s*\[\d+\])?)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else re.sub(r"\s+", "", name)


def read_netlist(path):
    cells = {}
    loads = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in KEYWORDS:
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        cells[name] = (master, pins)

        # every pin of a macro or partition counts as a load
        known = master.startswith("sg13g2_")
        for pin, net in pins.items():
            if known and pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def registers_reached(cells, loads, start):
    reached = set()
    frontier = [start]
    seen = {start}
    for _ in range(CONE_DEPTH):
        following = []
        for name in frontier:
            master, pins = cells[name]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for load, load_pin in loads.get(net, []):
                    load_master = cells[load][0]
                    if REGISTER.match(load_master):
                        if load_pin == "D":
                            reached.add(load)
                    elif load_master.startswith("sg13g2_") and load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
    return reached


def check_bit(bit, cells, loads, drivers):
    name = TIE.format(bit=bit)
    row = {"bit": FIELD_LOW + bit, "instance": name, "cell": "-", "value": "-", "net": "-", "loads": "-", "register": "-"}
    if name not in cells:
        return row, None, f"bit {FIELD_LOW + bit}: no cell {name}"
    master, pins = cells[name]
    row["cell"] = master
    if master not in TIE_PINS:
        return row, None, f"bit {FIELD_LOW + bit}: {name} is {master}, not a tie cell"
    pin, value = TIE_PINS[master]
    row["value"] = str(value)
    net = pins.get(pin)
    if net is None:
        return row, value, f"bit {FIELD_LOW + bit}: {name}/{pin} is not connected"
    row["net"] = net
    net_loads = loads.get(net, [])
    row["loads"] = " ".join(f"{load}/{load_pin} ({cells[load][0]})" for load, load_pin in net_loads) or "none"
    others = [driver for driver in drivers.get(net, []) if driver[0] != name]
    if others:
        return row, value, f"bit {FIELD_LOW + bit}: net {net} has other drivers: {others}"
    if not net_loads:
        return row, value, f"bit {FIELD_LOW + bit}: net {net} is left open"
    if len(net_loads) != 1:
        return row, value, f"bit {FIELD_LOW + bit}: net {net} has {len(net_loads)} loads, not one"
    load = net_loads[0][0]
    load_master = cells[load][0]
    if not load_master.startswith("sg13g2_") or REGISTER.match(load_master) or load_master in TIE_PINS:
        return row, value, f"bit {FIELD_LOW + bit}: net {net} feeds {load} ({load_master}), not a logic cell"
    register = READ_REGISTER.format(bit=FIELD_LOW + bit)
    reached = [name for name in sorted(registers_reached(cells, loads, load)) if name.split("$")[0] == register]
    if not reached:
        return row, value, f"bit {FIELD_LOW + bit}: {load} reaches no D pin of {register} within {CONE_DEPTH} cells"
    row["register"] = reached[0]
    return row, value, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", type=lambda text: int(text, 0), default=0x01)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        cells, loads, drivers = read_netlist(arguments.netlist)
    except OSError as error:
        print(f"revision cells: {arguments.netlist} unreadable: {error.strerror}")
        return 2
    if not cells:
        print(f"revision cells: {arguments.netlist} holds no cells")
        return 2

    rows = []
    faults = []
    revision = 0
    for bit in range(BITS):
        row, value, fault = check_bit(bit, cells, loads, drivers)
        rows.append(row)
        if fault:
            faults.append(fault)
        if value:
            revision |= 1 << bit

    columns = ["bit", "instance", "cell", "value", "net", "loads", "register"]
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
    print("  ".join(column.ljust(widths[column]) for column in columns))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in columns))

    nets = [row["net"] for row in rows if row["net"] != "-"]
    for net in sorted({net for net in nets if nets.count(net) > 1}):
        faults.append(f"net {net} is shared by several bits")
    if not faults and revision != arguments.expect:
        faults.append(f"the field reads 0x{revision:02x}, not 0x{arguments.expect:02x}")
    for fault in faults:
        print(f"revision cells: {fault}")
    if faults:
        print(f"revision cells: FAIL, {len(faults)} faults in {arguments.netlist}")
        return 1
    print(f"revision cells: revision 0x{revision:02x} from eight tie cells, each with one load into the read mux")
    return 0


if __name__ == "__main__":
    sys.exit(main())
