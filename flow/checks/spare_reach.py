#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import numpy as np

from congestion_map import (Unreadable, capacity, cell_range, demand, grid_edges, layer_range, read_adjustments,
                            read_block_lef, read_def, read_guide, read_tech_lef, special_shapes, place_shape)

REACH = 200.0
WINDOW = 20.0
ROOM_LAYERS = "Metal2-Metal5"
REGISTER = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
CAPTURE = re.compile(r"^u_history_memory\.banks\\\[(\d+)\\\]\.captured_word\\\[\d+\\\]")
ROLES = ["nand2", "nor2", "a21o", "o21ai", "xor2", "inv", "mux2", "buf4", "delay", "gate", "flop", "tiehi", "tielo"]
RECORD_HEADER = ["instance", "cell", "module", "role", "clock", "x", "y", "orient", "inputs"]
SWAPPED = ("E", "W", "FE", "FW")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}")


def module_order(name):
    return int(re.sub(r"\D", "", name) or 0)


def role_type(role):
    return re.sub(r"^(flop|tiehi|tielo)\d+$", r"\1", role)


# lef

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "outputs": set(), "inputs": set(), "lef": path}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"LEF {path} line {number}: cannot parse '{line.strip()}'")
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                direction = None
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "USE" and words[1] in ("SIGNAL", "CLOCK"):
                macros[macro]["outputs" if direction == "OUTPUT" else "inputs"].add(pin)
            elif words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                if macros[macro]["size"] is None:
                    raise Unreadable(f"LEF {path}: {macro} has no SIZE")
                macro = None
    return macros


def lef_paths(args):
    paths = []
    for listing in args.lef_list:
        paths += [line.strip() for line in read_text(listing, "LEF list").splitlines() if line.strip()]
    paths += args.lef
    if not paths:
        raise Unreadable("no LEF given")
    return paths


# def

def def_section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF {path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_layout(path, macros):
    text = read_text(path, "DEF")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"DEF {path}: no UNITS")
    units = float(match.group(1))

    count, body = def_section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", statement)
        if not match:
            raise Unreadable(f"DEF {path}: cannot parse component '{statement[:80]}'")
        name, master, rest = match.groups()
        if master not in macros:
            raise Unreadable(f"DEF {path}: no LEF has {master} of {name}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        region = re.search(r"\+ REGION (\S+)", rest)
        component = {"master": master, "placed": place is not None, "region": region.group(1) if region else None}
        if place:
            width, height = macros[master]["size"]
            if place.group(4) in SWAPPED:
                width, height = height, width
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            component.update(status=place.group(1), x=x, y=y, orient=place.group(4), box=(x, y, x + width, y + height))
        components[name] = component
    if len(components) != count:
        raise Unreadable(f"DEF {path}: COMPONENTS states {count}, {len(components)} read")

    # connections only; the wiring follows the first '+'
    count, body = def_section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2:
            raise Unreadable(f"DEF {path}: cannot parse net '{' '.join(head)[:80]}'")
        pairs = re.findall(r"\( (\S+) (\S+) \)", " ".join(head[2:]))
        nets[head[1]] = pairs
    if len(nets) != count:
        raise Unreadable(f"DEF {path}: NETS states {count}, {len(nets)} read")
    return units, components, nets


# record

def read_record(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"record {path}: {error.strerror}")
    with handle:
        for number, fields in enumerate(csv.reader(handle), 1):
            if number == 1:
                if fields != RECORD_HEADER:
                    raise Unreadable(f"record {path}: header is not {','.join(RECORD_HEADER)}")
                continue
            if len(fields) != len(RECORD_HEADER):
                raise Unreadable(f"record {path} line {number}: cannot parse {len(fields)} fields")
            row = dict(zip(RECORD_HEADER, fields))
            try:
                row["x"], row["y"] = float(row["x"]), float(row["y"])
            except ValueError:
                raise Unreadable(f"record {path} line {number}: cannot parse location '{row['x']},{row['y']}'")
            row["line"] = number
            rows.append(row)
    if not rows:
        raise Unreadable(f"record {path}: no spares")
    return rows


# clock of each register: the input port reached through buffers,
# inverters and clock gates
def clock_roots(components, nets, macros):
    pins = {}
    ports = {}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            if inst == "PIN":
                ports[net] = pin
            else:
                pins.setdefault(inst, {})[pin] = net
    drivers = {}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            if inst != "PIN" and pin in macros[components[inst]["master"]]["outputs"]:
                drivers[net] = inst

    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        found = None
        if net in ports:
            found = ports[net]
        elif net in drivers and depth < 64:
            inst = drivers[net]
            master = macros[components[inst]["master"]]
            inputs = [pin for pin in master["inputs"] if pin in pins[inst]]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow:
                found = root(pins[inst][follow], depth + 1)
        roots[net] = found
        return found

    result = {}
    for inst, connections in pins.items():
        if "CLK" in connections and REGISTER.match(components[inst]["master"]):
            result[inst] = root(connections["CLK"])
    return result


def percentile(values, fraction):
    values = np.sort(values)
    return float(values[max(0, min(len(values) - 1, int(math.ceil(fraction * len(values))) - 1))])


def nearest(points, targets):
    if len(targets) == 0:
        return np.full(len(points), np.inf), np.zeros(len(points), dtype=int)
    distance = np.abs(points[:, None, 0] - targets[None, :, 0]) + np.abs(points[:, None, 1] - targets[None, :, 1])
    return distance.min(axis=1), distance.argmin(axis=1)


def figure(value):
    return "-" if not np.isfinite(value) else f"{value:.1f}"


# routing room

def routing_room(args, layout_path, macros, boxes_um):
    layers, routing, lef_vias = read_tech_lef(args.tech_lef)
    signal = layer_range(ROOM_LAYERS, routing)
    adjustments = read_adjustments(args.routing_script, routing)
    design = read_def(layout_path)
    units = design["units"]
    x_edges, y_edges = grid_edges(design, "X"), grid_edges(design, "Y")

    shapes = [(layer, *box) for layer, *box in design["blockages"]]
    closed = {shape[0] for shape in shapes}
    blocks = {}
    for _, master, x, y, orient in design["components"]:
        if macros.get(master, {}).get("class") != "BLOCK":
            continue
        if master not in blocks:
            blocks[master] = read_block_lef(macros[master]["lef"], master)
        width, height, block_shapes = blocks[master]
        # on a layer that the floorplan's blockages close, the macro is
        # blocked already
        for layer, x1, y1, x2, y2 in block_shapes:
            if layer in signal and layer not in closed:
                box = place_shape(x1, y1, x2, y2, width, height, orient)
                shapes.append((layer, x + box[0] * units, y + box[1] * units, x + box[2] * units, y + box[3] * units))
    shapes += special_shapes(design, lef_vias, units)
    guide_boxes, _ = read_guide(args.guide, set(layers))

    # the router counts a wire on each gcell edge that it crosses, against
    # the tracks of the poorer gcell of the two; pin and via boxes cross none
    tables = {}
    for layer in signal:
        properties = layers[layer]
        horizontal = properties["direction"] == "HORIZONTAL"
        along, across = (x_edges, y_edges) if horizontal else (y_edges, x_edges)
        available = capacity(design, layer, properties, along, across, [s for s in shapes if s[0] == layer],
                             adjustments.get(layer, 0.0), units)
        if layer in guide_boxes:
            _, crossings = demand(guide_boxes[layer], horizontal, x_edges, y_edges)
        else:
            crossings = np.zeros((available.shape[0], available.shape[1] - 1) if horizontal
                                 else (available.shape[0] - 1, available.shape[1]), dtype=np.int64)
        if horizontal:
            tracks = np.minimum(available[:, :-1], available[:, 1:])
        else:
            tracks = np.minimum(available[:-1, :], available[1:, :])
        tables[layer] = (horizontal, tracks, crossings)

    rooms = {}
    for module, (x1, y1, x2, y2) in boxes_um.items():
        window = [round(value * units) for value in (x1 - WINDOW, y1 - WINDOW, x2 + WINDOW, y2 + WINDOW)]
        x_first, x_last = cell_range(x_edges, window[0], window[2])
        y_first, y_last = cell_range(y_edges, window[1], window[3])
        rooms[module] = {}
        for layer, (horizontal, tracks, crossings) in tables.items():
            # edges between two gcells of the window
            if horizontal:
                rows, columns = slice(y_first, y_last + 1), slice(x_first, x_last)
            else:
                rows, columns = slice(y_first, y_last), slice(x_first, x_last + 1)
            part_used, part_tracks = crossings[rows, columns], tracks[rows, columns]
            fullest = np.where(part_tracks > 0, part_used / np.maximum(part_tracks, 1e-9),
                               np.where(part_used > 0, np.inf, 0.0))
            rooms[module][layer] = (int(part_used.sum()), float(part_tracks.sum()), float(fullest.max()) if fullest.size else 0.0,
                                    int((fullest > 1.0).sum()))
        rooms[module]["gcells"] = (x_last - x_first + 1) * (y_last - y_first + 1)
    grid = (x_edges[1] - x_edges[0]) / units
    return signal, adjustments, grid, rooms


def report(args):
    macros = read_lefs(lef_paths(args))
    record = read_record(args.record)
    units, components, nets = read_layout(args.design, macros)
    out = []

    # modules of the record, complete when every cell is in the layout with
    # its own cell
    modules = {}
    for row in record:
        if row["module"] == "revision":
            continue
        module = modules.setdefault(row["module"], {"clock": row["clock"], "cells": [], "missing": []})
        if row["clock"] != module["clock"]:
            raise Unreadable(f"record {args.record} line {row['line']}: {row['instance']} on {row['clock']}, "
                             f"its module on {module['clock']}")
        if role_type(row["role"]) not in ROLES:
            raise Unreadable(f"record {args.record} line {row['line']}: unknown role {row['role']}")
        component = components.get(row["instance"])
        if component is None or not component["placed"]:
            module["missing"].append(f"{row['instance']} missing")
        elif component["master"] != row["cell"]:
            module["missing"].append(f"{row['instance']} is {component['master']}, not {row['cell']}")
        else:
            module["cells"].append((row["instance"], role_type(row["role"]), component))
    if not modules:
        raise Unreadable(f"record {args.record}: no spare modules")

    boxes = {}
    for name, module in modules.items():
        if module["cells"]:
            boxes[name] = tuple(f(component["box"][i] for *_, component in module["cells"])
                                for f, i in ((min, 0), (min, 1), (max, 2), (max, 3)))
    complete = sorted((name for name, module in modules.items() if not module["missing"]), key=module_order)
    clocks = sorted({module["clock"] for module in modules.values()})

    # registers
    registers = []
    spare_names = {row["instance"] for row in record}
    for name, component in components.items():
        if not REGISTER.match(component["master"]) or name in spare_names:
            continue
        if not component["placed"]:
            raise Unreadable(f"DEF {args.design}: register {name} is not placed")
        box = component["box"]
        registers.append((name, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
    if not registers:
        raise Unreadable(f"DEF {args.design}: no registers")
    names = [name for name, _ in registers]
    points = np.array([point for _, point in registers])
    roots = clock_roots(components, nets, macros)
    register_clocks = np.array([roots.get(name) or "untraced" for name in names])

    out.append(f"spare reach: {args.level}, {args.design}, {len(registers)} registers, "
               f"{len(complete)} of {len(modules)} modules complete, record {args.record}")
    out.append(f"Manhattan distance in um from the centre of each register (the spares' own flops excepted) to the centre "
               f"of the nearest complete module's bounding box, and to the centre of the nearest spare cell of each role "
               f"in the layout; a module is complete when every cell of its record is in the layout with its own cell. "
               f"Percentiles are nearest rank. The reach is {REACH:.0f} um to a module of any clock; the rows of a "
               f"clock give the distance to a module of the register's own clock, which is reported but not held.")
    out.append("")

    # modules
    out.append("modules")
    out.append(f"  {'module':10s} {'clock':10s} {'cells':>5s}  {'centre (um)':>20s}  {'size (um)':>15s}  state")
    for name in sorted(modules, key=module_order):
        module = modules[name]
        if name in boxes:
            x1, y1, x2, y2 = boxes[name]
            centre = f"({(x1 + x2) / 2:8.2f}, {(y1 + y2) / 2:8.2f})"
            size = f"{x2 - x1:6.2f} x {y2 - y1:5.2f}"
        else:
            centre, size = "-", "-"
        state = "complete" if not module["missing"] else "incomplete: " + ", ".join(module["missing"][:4]) + \
            (f" and {len(module['missing']) - 4} more" if len(module["missing"]) > 4 else "")
        out.append(f"  {name:10s} {module['clock']:10s} {len(module['cells']) + len(module['missing']):5d}  {centre:>20s}  {size:>15s}  {state}")
    out.append("")

    centres = np.array([((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2) for name in complete]).reshape(-1, 2)
    module_clock = np.array([modules[name]["clock"] for name in complete])
    reach, index = nearest(points, centres)
    own_reach = np.full(len(points), np.inf)
    own_index = np.zeros(len(points), dtype=int)
    for clock in clocks:
        chosen = module_clock == clock
        mask = register_clocks == clock
        if chosen.any() and mask.any():
            distance, which = nearest(points[mask], centres[chosen])
            own_reach[mask] = distance
            own_index[mask] = np.flatnonzero(chosen)[which]

    cells = {}
    for name, module in modules.items():
        for instance, role, component in module["cells"]:
            box = component["box"]
            cells.setdefault(role, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, module["clock"]))
    role_reach = {}
    for role in ROLES:
        targets = np.array([(x, y) for x, y, _ in cells.get(role, [])]).reshape(-1, 2)
        role_reach[role] = nearest(points, targets)[0]
        own = np.full(len(points), np.inf)
        for clock in clocks:
            mask = register_clocks == clock
            chosen = np.array([(x, y) for x, y, cell_clock in cells.get(role, []) if cell_clock == clock]).reshape(-1, 2)
            if mask.any():
                own[mask] = nearest(points[mask], chosen)[0]
        role_reach[(role, "own")] = own

    # groups
    groups = [("all registers", np.ones(len(names), dtype=bool), False)]
    units_of = np.array([name.split(".")[0] if "." in name else "(level)" for name in names])
    for unit in sorted(set(units_of)):
        groups.append((unit, units_of == unit, False))
    captures = np.array([CAPTURE.match(name) is not None for name in names])
    if args.level == "subarray":
        if not captures.any():
            raise Unreadable(f"DEF {args.design}: no capture flops u_history_memory.banks[*].captured_word[*]")
        groups.append(("capture rows", captures, False))
        banks = np.array([int(CAPTURE.match(name).group(1)) if CAPTURE.match(name) else -1 for name in names])
        for bank in sorted(set(banks[captures])):
            groups.append((f"capture rows, bank {bank}", banks == bank, False))
        outside = [name for name, flag in zip(names, captures) if flag and not (components[name]["region"] or "").startswith("channel_")]
        out.append(f"capture rows: {int(captures.sum())} capture flops, {int(captures.sum()) - len(outside)} in the channel regions"
                   + (f", outside: {', '.join(outside[:4])}" if outside else ""))
    if len(clocks) > 1:
        for clock in clocks:
            mask = register_clocks == clock
            members = ", ".join(f"{unit} {int((units_of[mask] == unit).sum())}" for unit in sorted(set(units_of[mask])))
            groups.append((f"{clock} registers", mask, True))
            out.append(f"clock {clock}: {int(mask.sum())} registers ({members}), "
                       f"{int((module_clock == clock).sum())} complete modules")
    untraced = register_clocks == "untraced"
    if untraced.any():
        out.append(f"clock: {int(untraced.sum())} registers whose clock pin reaches no port, e.g. {names[int(np.flatnonzero(untraced)[0])]}")
    out.append("")

    out.append("reach to the nearest complete module (um); the rows of a clock to a module of that clock")
    out.append(f"  {'group':34s} {'registers':>9s} {'worst':>7s} {'95th':>7s}  worst register")
    for label, mask, own in groups:
        values, which = (own_reach, own_index) if own else (reach, index)
        if not mask.any():
            out.append(f"  {label:34s} {0:9d}")
            continue
        worst = int(np.flatnonzero(mask)[np.argmax(values[mask])])
        target = complete[which[worst]] if np.isfinite(values[worst]) else "no module"
        out.append(f"  {label:34s} {int(mask.sum()):9d} {figure(values[worst]):>7s} {figure(percentile(values[mask], 0.95)):>7s}  "
                   f"{names[worst]} at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) to {target}")
    out.append("")

    for title, fraction in (("worst", None), ("95th percentile", 0.95)):
        out.append(f"{title} distance to the nearest spare cell of each role (um)")
        out.append(f"  {'group':34s}" + "".join(f" {role:>6s}" for role in ROLES))
        for label, mask, own in groups:
            if not mask.any():
                continue
            row = []
            for role in ROLES:
                values = role_reach[(role, "own")] if own else role_reach[role]
                row.append(figure(values[mask].max() if fraction is None else percentile(values[mask], fraction)))
            out.append(f"  {label:34s}" + "".join(f" {value:>6s}" for value in row))
        out.append("")

    # routing room around each module
    signal, adjustments, grid, rooms = routing_room(args, args.design, macros, boxes)
    out.append(f"routing room: global route guides {args.guide} on {', '.join(signal)}, over the gcells ({grid:.1f} um) "
               f"that a window {WINDOW:.0f} um beyond each module's bounding box touches. As the router counts them, used "
               f"is the guides' wires that cross a gcell edge between two gcells of the window in the layer's direction, "
               f"and available is the tracks on those edges that straps, macros and blockages leave, less the router's "
               f"adjustment ({', '.join(f'{layer} {adjustments.get(layer, 0.0):.2f}' for layer in signal)}). The fullest "
               f"edge of the window and the count of edges over 1.0 follow in parentheses; inf is an edge without tracks.")
    out.append(f"  {'module':10s} {'gcells':>6s}" + "".join(f" {layer + ' used/available':>32s}" for layer in signal))
    fullest = {layer: (-1.0, None) for layer in signal}
    for name in sorted(rooms, key=module_order):
        room = rooms[name]
        row = []
        for layer in signal:
            used, available, worst, over = room[layer]
            share = used / available if available > 0 else (math.inf if used else 0.0)
            row.append(f"{used:5d}/{available:7.1f} {share:4.2f} ({worst:4.2f}, {over:2d})")
            if share > fullest[layer][0]:
                fullest[layer] = (share, name)
        out.append(f"  {name:10s} {room['gcells']:6d}" + "".join(f" {text:>32s}" for text in row))
    out.append("routing room: fullest window " + ", ".join(
        f"{layer} {share:.2f} at {name}" for layer, (share, name) in fullest.items() if name))
    out.append("")

    # verdict
    status = 0
    worst = int(np.argmax(reach))
    target = complete[index[worst]] if np.isfinite(reach[worst]) else "no complete module"
    out.append(f"spare reach: {args.level}: worst {figure(reach[worst])} um ({names[worst]} to {target}), "
               f"95th percentile {figure(percentile(reach, 0.95))} um, {len(complete)} complete modules")
    failures = []
    beyond = reach > REACH
    if beyond.any():
        failures.append(f"spare reach: FAIL {args.level}: {int(beyond.sum())} registers beyond {REACH:.0f} um of a complete "
                        f"module, worst {figure(reach[worst])} um ({names[worst]} at ({points[worst][0]:.1f}, {points[worst][1]:.1f}))")

    # a fix in one clock domain needs a module of that clock, which the
    # release rule does not hold, so it is reported only
    if len(clocks) > 1:
        for clock in clocks:
            mask = (register_clocks == clock) & (own_reach > REACH)
            if mask.any():
                far = int(np.flatnonzero(mask)[np.argmax(own_reach[mask])])
                out.append(f"spare reach: warn {args.level}: {int(mask.sum())} {clock} registers beyond {REACH:.0f} um of a "
                           f"complete {clock} module, worst {figure(own_reach[far])} um ({names[far]} at "
                           f"({points[far][0]:.1f}, {points[far][1]:.1f}) to {complete[own_index[far]]})")
    if failures:
        out += failures
        status = 1
    else:
        out.append(f"spare reach: {args.level}: every register within {REACH:.0f} um of a complete module")
    return out, failures, status


def main():
    parser = argparse.ArgumentParser(description="reach from each register to the spare modules, and routing room around them")
    parser.add_argument("--level", required=True, choices=["subarray", "rx_core"])
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--record", required=True, help="spares.csv of the level")
    parser.add_argument("--guide", required=True, help="route guides after global routing")
    parser.add_argument("--lef-list", action="append", default=[], help="file listing LEFs, the technology LEF first")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--tech-lef", help="technology LEF for the layers; the first LEF listed by default")
    parser.add_argument("--routing-script", required=True, help="script that sets the router's layer adjustments")
    parser.add_argument("--out", help="report; standard output by default")
    args = parser.parse_args()
    try:
        if args.tech_lef is None:
            args.tech_lef = lef_paths(args)[0]
        lines, failures, status = report(args)
    except Unreadable as error:
        print(f"spare reach: cannot check: {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print("\n".join(line for line in lines if line.startswith("spare reach:") or line.startswith("routing room: fullest")))
    else:
        sys.stdout.write(text)
    for line in failures:
        print(line, file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
