#!/usr/bin/env python3
"""Two extractions of one routed level, net by net: total capacitance and resistance.

usage: spef_compare.py --def ROUTED_DEF [--lef TECH_LEF] FLOW_SPEF SIGNOFF_SPEF

Each net's capacitance is its ground and coupling capacitance together, and
its resistance the sum of its resistors, both after the file's own units.
Nets are binned by their loads in the sign-off file and by their routed
length in the DEF. A ratio is the flow's figure over sign-off's. With the
technology LEF the DEF's vias are counted by cut layer too. Exits 2 on a
missing file, a line that cannot be read or no net in common.
"""

import argparse
import math
import re
import statistics
import sys


class Unreadable(Exception):
    pass


CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
FANOUT_BINS = [(1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, math.inf)]
ROUTE_OPTIONS = {"TAPERRULE", "STYLE", "MASK", "SHAPE"}
ROUTE_WORDS = {"TAPER", "VIRTUAL", "+", "USE"}
LENGTH_BINS = [(0, 0), (0, 10), (10, 50), (50, 200), (200, 500), (500, math.inf)]


def plain(name):
    return name.replace("\\", "")


def open_lines(path):
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                yield number, line.split()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


class Net:
    def __init__(self):
        self.capacitance = 0.0
        self.resistance = 0.0
        self.loads = 0


def read_spef(path):
    capacitance_unit = None
    resistance_unit = None
    names = {}
    nets = {}
    section = "header"
    net = None
    for number, fields in open_lines(path):
        if not fields or fields[0].startswith("//"):
            continue
        where = f"{path}:{number}"
        keyword = fields[0]

        # header and name map
        if keyword == "*C_UNIT" or keyword == "*R_UNIT":
            units = CAPACITANCE_UNITS if keyword == "*C_UNIT" else RESISTANCE_UNITS
            if len(fields) != 3 or fields[2].upper() not in units:
                raise Unreadable(f"{where}: unparsed unit line")
            scale = float(fields[1]) * units[fields[2].upper()]
            if keyword == "*C_UNIT":
                capacitance_unit = scale
            else:
                resistance_unit = scale
            continue
        if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = keyword
            continue
        if keyword == "*D_NET":
            if len(fields) != 3 or capacitance_unit is None or resistance_unit is None:
                raise Unreadable(f"{where}: unparsed net line, or no units before it")
            name = plain(names.get(fields[1], fields[1]))
            net = nets.setdefault(name, Net())
            section = "*D_NET"
            continue
        if keyword == "*END":
            net = None
            section = "between"
            continue
        if section == "header":
            if not keyword.startswith("*"):
                raise Unreadable(f"{where}: unparsed header line")
            continue
        if section == "*NAME_MAP":
            if len(fields) != 2 or not keyword.startswith("*"):
                raise Unreadable(f"{where}: unparsed name map line")
            names[keyword] = fields[1]
            continue
        if section == "*PORTS":
            continue

        # one net's connections and parasitics
        if net is None:
            raise Unreadable(f"{where}: line outside a net")
        try:
            if section == "*CONN":
                if keyword not in ("*P", "*I") or len(fields) < 3:
                    raise ValueError
                # an output port is a load of the level's own net
                direction = fields[2]
                if (keyword == "*I" and direction == "I") or (keyword == "*P" and direction == "O"):
                    net.loads += 1
            elif section == "*CAP" and len(fields) in (3, 4):
                net.capacitance += float(fields[-1]) * capacitance_unit
            elif section == "*RES" and len(fields) == 4:
                net.resistance += float(fields[3]) * resistance_unit
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{where}: unparsed {section[1:].lower()} line")
    if not nets:
        raise Unreadable(f"{path}: no net")
    return nets


def read_cut_layers(path):
    cut_layers = set()
    vias = {}
    layer = None
    via = None
    for number, fields in open_lines(path):
        if not fields:
            continue
        if fields[0] == "LAYER" and via is None and len(fields) == 2:
            layer = fields[1]
        elif fields[0] == "TYPE" and layer is not None and fields[1] == "CUT":
            cut_layers.add(layer)
        elif fields[0].upper() == "VIA" and len(fields) >= 2:
            via = fields[1]
            vias[via] = {}
            current = None
        elif via is not None and fields[0] == "LAYER":
            current = fields[1]
        elif via is not None and fields[0] == "RECT" and current in cut_layers:
            vias[via][current] = vias[via].get(current, 0) + 1
        elif fields[0] == "END" and len(fields) == 2:
            if fields[1] == via:
                via = None
            elif fields[1] == layer:
                layer = None
    return cut_layers, vias


def read_def(path, lef_vias):
    scale = None
    lengths = {}
    vias = dict(lef_vias) if lef_vias is not None else None
    via_counts = {}
    section = None
    net = None
    pending = ""
    for number, fields in open_lines(path):
        where = f"{path}:{number}"
        if not fields:
            continue
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(fields[3])
            continue
        if fields[0] in ("VIAS", "NETS") and len(fields) == 3:
            section = fields[0]
            continue
        if fields[0] == "END" and len(fields) == 2 and fields[1] == section:
            section = None
            continue

        # generated vias and their cuts
        if section == "VIAS":
            if vias is None:
                continue
            pending += " " + " ".join(fields)
            if pending.rstrip().endswith(";"):
                match = re.match(r"\s*- (\S+) .*\+ LAYERS \S+ (\S+) \S+", pending)
                if not match:
                    raise Unreadable(f"{where}: unparsed via definition")
                rows = re.search(r"\+ ROWCOL (\d+) (\d+)", pending)
                cuts = int(rows.group(1)) * int(rows.group(2)) if rows else 1
                vias[match.group(1)] = {match.group(2): cuts}
                pending = ""
            continue
        if section != "NETS":
            continue

        # routed segments
        if fields[0] == "-":
            net = plain(fields[1])
            lengths[net] = 0.0
            fields = fields[2:]
            layer = None
        if net is None:
            raise Unreadable(f"{where}: route outside a net")
        tokens = iter(fields)
        previous = None
        for token in tokens:
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = next(tokens, None)
                previous = None
            elif token in ROUTE_OPTIONS:
                next(tokens, None)
            elif token == "(" and layer is None:
                # the net's pins ahead of its wires
                for value in tokens:
                    if value == ")":
                        break
            elif token == "(":
                point = []
                for value in tokens:
                    if value == ")":
                        break
                    point.append(value)
                if len(point) not in (2, 3) or layer is None:
                    raise Unreadable(f"{where}: unparsed route point")
                try:
                    x = previous[0] if point[0] == "*" else float(point[0])
                    y = previous[1] if point[1] == "*" else float(point[1])
                except (TypeError, ValueError):
                    raise Unreadable(f"{where}: unparsed route point")
                if previous is not None:
                    lengths[net] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
            elif token == "RECT":
                for value in tokens:
                    if value == ")":
                        break
                previous = None
            elif token == ";":
                net = None
            elif previous is not None and token not in ROUTE_WORDS and re.match(r"[A-Za-z]", token) and vias is not None:
                if token not in vias:
                    raise Unreadable(f"{where}: via {token} in neither the DEF nor the LEF")
                for cut, count in vias[token].items():
                    via_counts[cut] = via_counts.get(cut, 0) + count
        if scale is None:
            raise Unreadable(f"{where}: route before the DEF's units")
    if not lengths:
        raise Unreadable(f"{path}: no net")
    return lengths, via_counts


def ratio(flow, signoff):
    return flow / signoff if signoff > 0 else None


def worst(ratios):
    return max(ratios, key=lambda value: abs(math.log(value)) if value > 0 else math.inf)


def fanout_bins():
    for low, high in FANOUT_BINS:
        label = f">={low}" if high == math.inf else (f"{low}" if low == high else f"{low}-{high}")
        yield label, lambda value, low=low, high=high: low <= value <= high


def length_bins():
    for low, high in LENGTH_BINS:
        if low == high:
            yield f"{low:g} um", lambda value, low=low: value == low
        else:
            label = f">{low:g} um" if high == math.inf else f"{low:g}-{high:g} um"
            yield label, lambda value, low=low, high=high: low < value <= high


def table(title, rows, key, bins):
    print(title)
    print(f"  {'bin':<12} {'nets':>6} {'C median':>9} {'C worst':>9} {'R median':>9} {'R worst':>9}")
    for label, member in bins:
        chosen = [row for row in rows if member(key(row))]
        cells = [f"{len(chosen):>6}"]
        for name in ("c_ratio", "r_ratio"):
            values = [row[name] for row in chosen if row[name] is not None]
            if values:
                cells += [f"{statistics.median(values):>9.3f}", f"{worst(values):>9.3f}"]
            else:
                cells += [f"{'':>9}", f"{'':>9}"]
        print(f"  {label:<12} {' '.join(cells)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--lef")
    options = parser.parse_args()

    try:
        flow = read_spef(options.flow)
        signoff = read_spef(options.signoff)
        lef_vias = None
        cut_layers = []
        if options.lef:
            cut_layers, lef_vias = read_cut_layers(options.lef)
            if not cut_layers:
                raise Unreadable(f"{options.lef}: no cut layer")
        lengths, via_counts = read_def(options.routed, lef_vias)
        common = sorted(set(flow) & set(signoff))
        if not common:
            raise Unreadable("no net in common between the two extractions")
    except Unreadable as error:
        print(f"spef compare: cannot compare: {error}", file=sys.stderr)
        return 2

    rows = []
    for name in common:
        a, b = flow[name], signoff[name]
        rows.append({
            "name": name, "loads": b.loads, "length": lengths.get(name, 0.0),
            "c_flow": a.capacitance, "c_signoff": b.capacitance, "c_ratio": ratio(a.capacitance, b.capacitance),
            "r_flow": a.resistance, "r_signoff": b.resistance, "r_ratio": ratio(a.resistance, b.resistance),
        })
    total_flow = sum(row["c_flow"] for row in rows)
    total_signoff = sum(row["c_signoff"] for row in rows)
    print(f"spef compare: {len(common)} nets in common, {len(flow) - len(common)} only in the flow's, "
          f"{len(signoff) - len(common)} only in sign-off's, {sum(1 for row in rows if row['name'] not in lengths)} not in the DEF")
    print(f"  total capacitance {total_flow:.3f} pF against {total_signoff:.3f} pF (ratio {total_flow / total_signoff:.3f}), "
          f"total resistance {sum(row['r_flow'] for row in rows) / 1e3:.1f} kohm against {sum(row['r_signoff'] for row in rows) / 1e3:.1f} kohm")
    print()

    table("by loads", rows, lambda row: row["loads"], fanout_bins())
    print()
    table("by routed length", rows, lambda row: row["length"], length_bins())

    for label, flow_key, signoff_key, unit, scale in (("capacitance", "c_flow", "c_signoff", "fF", 1e3),
                                                      ("resistance", "r_flow", "r_signoff", "ohm", 1.0)):
        print()
        print(f"largest differences of {label} ({unit})")
        print(f"  {'flow':>9} {'sign-off':>9} {'difference':>10} {'loads':>5} {'length':>8}  net")
        for row in sorted(rows, key=lambda row: abs(row[flow_key] - row[signoff_key]), reverse=True)[:10]:
            print(f"  {row[flow_key] * scale:>9.2f} {row[signoff_key] * scale:>9.2f} {(row[flow_key] - row[signoff_key]) * scale:>+10.2f} "
                  f"{row['loads']:>5} {row['length']:>8.1f}  {row['name']}")

    if options.lef:
        print()
        print("routed vias by cut layer: " + ", ".join(f"{layer} {via_counts.get(layer, 0)}" for layer in sorted(cut_layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
