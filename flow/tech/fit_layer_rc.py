#!/usr/bin/env python3
"""Layer resistance and capacitance for the estimates before routing, fitted
so that the router's own estimates foretell the routed extraction.

usage: fit_layer_rc.py --lef TECH_LEF --corners "slow:1.12 fast:0.88" \
           --layout UNITS:SPEF [--layout UNITS:SPEF ...] --out layer_rc.tcl [--label TEXT]

UNITS is the folder that flow/tech/estimate_units.tcl wrote on a layout's
global routing database: the router's global-route estimate with a unit value
on one layer at a time (a net's capacitance is then its length on the layer),
with a unit on every cut (its resistance then counts its cuts), and its
placement estimate with a unit wire. SPEF is the nominal extraction of the
same layout after detailed routing. Each layer's capacitance and resistance a
micron, one resistance a cut and the placement values are the least-squares
fits of the routed nets' capacitance and resistance to those counts. Exits 2
on a file that is missing or cannot be read, or on a fit that gives a layer
no positive value.
"""

import argparse
import os
import re
import sys

import numpy


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def read_lef(path):
    """Routing layers, cut layers with their resistance, and each via's cuts."""
    text = read_text(path)
    routing, cuts, vias = [], {}, {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind:
            raise Unreadable(f"{path}: layer {name} has no type")
        if kind.group(1) == "ROUTING":
            routing.append(name)
        elif kind.group(1) == "CUT":
            resistance = re.search(r"^\s*RESISTANCE\s+([-0-9.eE]+)\s*;", body, re.M)
            if not resistance:
                raise Unreadable(f"{path}: cut layer {name} has no resistance")
            cuts[name] = float(resistance.group(1))
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1\b", text, re.M | re.S | re.I):
        name, body = match.groups()
        vias[name] = via_cuts(body, cuts)
    if not routing or not cuts:
        raise Unreadable(f"{path}: no routing or cut layers")
    return routing, cuts, vias


def via_cuts(body, cuts):
    layer, counts = None, {}
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in cuts:
            counts[layer] = counts.get(layer, 0) + 1
    return counts


def read_def(path, routing, cuts, vias):
    """Length on each layer (um) and cuts on each via layer, by net."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no distance units")
    scale = float(units.group(1))
    generated = dict(vias)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for line in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+).*\+ LAYERS \S+ (\S+) \S+.*\+ ROWCOL (\d+) (\d+)", line, re.S)
            if match:
                generated[match.group(1)] = {match.group(2): int(match.group(3)) * int(match.group(4))}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header or "+ ROUTED" not in entry:
            continue
        lengths = {layer: 0.0 for layer in routing}
        counts = {layer: 0 for layer in cuts}
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+([^\n]*)", entry):
            layer, rest = segment.groups()
            if layer not in lengths:
                raise Unreadable(f"{path}: net {header.group(1)}: unknown layer {layer}")
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / scale
                previous = current
            for word in tail:
                if word in generated:
                    for cut, number in generated[word].items():
                        counts[cut] += number
                elif word not in ("RECT", "MASK", "+", "SHAPE", "STRIPE", "VIRTUAL", "TAPER", "TAPERRULE") and not re.fullmatch(r"[-0-9]+", word):
                    raise Unreadable(f"{path}: net {header.group(1)}: unknown via {word}")
        nets[header.group(1).replace("\\", "")] = (lengths, counts)
    if not nets:
        raise Unreadable(f"{path}: no routed net")
    return nets


def read_spef(path):
    """Total capacitance (pF) and resistance (ohm) of each net."""
    text = read_text(path)
    units = {}
    for key in ("C_UNIT", "R_UNIT"):
        match = re.search(rf"^\*{key} ([0-9.eE+-]+) (\w+)", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no *{key}")
        units[key] = float(match.group(1)) * {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[match.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    nets = {}
    for match in re.finditer(r"^\*D_NET (\S+) ([0-9.eE+-]+)\n(.*?)^\*END", text, re.M | re.S):
        name = names.get(match.group(1), match.group(1)).replace("\\", "")
        resistance = 0.0
        section = re.search(r"^\*RES\n(.*)", match.group(3), re.M | re.S)
        if section:
            for line in section.group(1).splitlines():
                fields = line.split()
                if len(fields) != 4:
                    raise Unreadable(f"{path}: net {name}: unparsed resistor {line!r}")
                resistance += float(fields[3])
        nets[name] = (float(match.group(2)) * units["C_UNIT"], resistance * units["R_UNIT"])
    if not nets:
        raise Unreadable(f"{path}: no net")
    return nets


def fit(columns, values):
    """Least squares without negative values: a layer that fits below zero is
    left out and fitted again."""
    keep = list(range(columns.shape[1]))
    while True:
        solution = numpy.linalg.lstsq(columns[:, keep], values, rcond=None)[0]
        if all(value > 0 for value in solution) or len(keep) == 1:
            break
        keep = [column for column, value in zip(keep, solution) if value > 0]
    result = numpy.zeros(columns.shape[1])
    result[keep] = solution
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--layout", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="names the layouts in the file's header in place of their paths")
    args = parser.parse_args()
    try:
        routing, cuts, _ = read_lef(args.lef)
        corners = [(name, float(scale)) for name, scale in (item.split(":") for item in args.corners.split())]
        layouts = [layout.split(":") for layout in args.layout]
        found = {units: [name for name in routing if os.path.exists(f"{units}/global_routing_{name}.spef")] for units, _ in layouts}
        used = [name for name in routing if any(name in layers for layers in found.values())]
        rows = []
        for units, spef_path in layouts:
            if not found[units]:
                raise Unreadable(f"{units}: no global_routing_LAYER.spef")
            # a layer that a level does not route on counts no length there
            lengths = [read_spef(f"{units}/global_routing_{name}.spef") if name in found[units] else None for name in used]
            counts = read_spef(f"{units}/global_routing_cuts.spef")
            placement = read_spef(f"{units}/placement.spef")
            routed = read_spef(spef_path)
            common = [name for name in routed if name in counts and name in placement
                      and all(table is None or name in table for table in lengths)]
            if not common:
                raise Unreadable(f"{units} and {spef_path} have no net in common")
            for name in common:
                rows.append(([0.0 if table is None else table[name][0] * 1e3 for table in lengths], counts[name][1] / 1e3,
                             placement[name][0] * 1e3, routed[name]))
    except (Unreadable, ValueError, KeyError) as error:
        print(f"fit_layer_rc: {error}", file=sys.stderr)
        return 2

    # a net without any routed wire on the layers (a pin on a pin) says nothing
    rows = [row for row in rows if sum(row[0]) > 0]
    lengths = numpy.array([row[0] for row in rows])
    cut_count = numpy.array([row[1] for row in rows])
    placement_length = numpy.array([row[2] for row in rows])
    capacitance = numpy.array([row[3][0] for row in rows])
    resistance = numpy.array([row[3][1] for row in rows])
    c_fit = fit(lengths, capacitance)
    fitted_r = fit(numpy.column_stack([lengths, cut_count]), resistance)
    r_fit, cut_fit = fitted_r[:-1], fitted_r[-1]
    bad = [layer for layer, c, r in zip(used, c_fit, r_fit) if c <= 0 or r <= 0]
    if bad or cut_fit <= 0:
        print(f"fit_layer_rc: no positive fit on {' '.join(bad) or 'the cuts'}", file=sys.stderr)
        return 2
    wire_c = float(placement_length @ capacitance / (placement_length @ placement_length))
    wire_r = float(placement_length @ resistance / (placement_length @ placement_length))

    fitted = capacitance > 1e-3
    error = numpy.median(numpy.abs((lengths @ c_fit)[fitted] / capacitance[fitted] - 1.0))
    placement_error = numpy.median(numpy.abs(wire_c * placement_length[fitted] / capacitance[fitted] - 1.0))
    # cuts above the lower metals keep the technology LEF's ratio to Via1's
    cut_values = {cut: cut_fit * value / cuts["Via1"] for cut, value in cuts.items() if cut != "Cont"}

    out = [f"# generated by flow/tech/fit_layer_rc.py from {len(rows)} routed nets of",
           "# " + (args.label or " ".join(args.layout)),
           f"# median capacitance error of the fits over nets above 1 fF: global route {100 * error:.1f}%,",
           f"# placement {100 * placement_error:.1f}%; nominal values in kohm and pF per micron of wire or",
           "# per cut, for the estimates before routing only", "",
           "set layer_values {"]
    out += [f"    {layer} {r / 1e3:.5e} {c:.5e}" for layer, c, r in zip(used, c_fit, r_fit)]
    out += ["}", "set cut_values {"]
    out += [f"    {cut} {value / 1e3:.5e}" for cut, value in cut_values.items()]
    out += ["}",
            f"set wire_values {{{wire_r / 1e3:.5e} {wire_c:.5e}}}", "",
            "# each timing corner on its own capacitance; a session without corners",
            "# times on the slow Liberty alone and takes the slow corner's values",
            "set rc_corners [expr {[info exists ::timing_corners] ? {"
            + " ".join(f"{name} {scale}" for name, scale in corners) + "} : {{} " + f"{corners[0][1]}" + "}}]",
            "foreach {corner scale} $rc_corners {",
            "    set option [expr {$corner eq {} ? {} : [list -corner $corner]}]",
            "    foreach {layer resistance capacitance} $layer_values {",
            "        set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]",
            "    }",
            "    foreach {cut resistance} $cut_values {",
            "        set_layer_rc {*}$option -via $cut -resistance $resistance",
            "    }",
            "    set_wire_rc {*}$option -resistance [lindex $wire_values 0] -capacitance [expr {[lindex $wire_values 1] * $scale}]",
            "}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for layer, c, r in zip(used, c_fit, r_fit):
        print(f"fit_layer_rc: {layer} {c * 1e3:.4f} fF/um {r:.4f} ohm/um")
    print(f"fit_layer_rc: cuts {cut_fit:.2f} ohm (Via1), placement {wire_c * 1e3:.4f} fF/um {wire_r:.4f} ohm/um")
    print(f"fit_layer_rc: {len(rows)} nets, median capacitance error {100 * error:.1f}% (global route), "
          f"{100 * placement_error:.1f}% (placement)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
