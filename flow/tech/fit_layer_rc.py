#!/usr/bin/env python3
"""Layer resistance and capacitance for the estimates before routing, fitted
to routed layouts and their extraction.

usage: fit_layer_rc.py --lef TECH_LEF --corners "slow:1.12 fast:0.88" \
           --layout DEF:SPEF [--layout DEF:SPEF ...] --out layer_rc.tcl [--label TEXT]

Each layout's signal nets give their routed length on every metal layer and
their cuts on every via layer (from the DEF), and their total capacitance and
resistance (from the nominal SPEF). Capacitance per micron of each layer is
the least-squares fit of the nets' capacitance to their lengths; resistance
per micron is fitted to the nets' resistance less their cuts, which keep the
technology LEF's resistance. Exits 2 on a file that is missing or cannot be
read, or on a fit that gives a layer no positive value.
"""

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--layout", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="names the layouts in the file's header in place of their paths")
    args = parser.parse_args()
    try:
        routing, cuts, vias = read_lef(args.lef)
        corners = [(name, float(scale)) for name, scale in (item.split(":") for item in args.corners.split())]
        rows = []
        for layout in args.layout:
            def_path, spef_path = layout.split(":")
            geometry = read_def(def_path, routing, cuts, vias)
            parasitics = read_spef(spef_path)
            common = [name for name in geometry if name in parasitics]
            if not common:
                raise Unreadable(f"{def_path} and {spef_path} have no net in common")
            rows += [(geometry[name], parasitics[name]) for name in common]
    except (Unreadable, ValueError, KeyError) as error:
        print(f"fit_layer_rc: {error}", file=sys.stderr)
        return 2

    used = [layer for layer in routing if sum(lengths[layer] for (lengths, _), _ in rows) > 0]
    lengths = numpy.array([[geometry[0][layer] for layer in used] for geometry, _ in rows])
    capacitance = numpy.array([value[0] for _, value in rows])
    cut_resistance = numpy.array([sum(count * cuts[cut] for cut, count in geometry[1].items()) for geometry, _ in rows])
    resistance = numpy.array([value[1] for _, value in rows]) - cut_resistance
    c_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(lengths, resistance, rcond=None)[0]
    bad = [layer for layer, c, r in zip(used, c_fit, r_fit) if c <= 0 or r <= 0]
    if bad:
        print(f"fit_layer_rc: no positive fit on {' '.join(bad)}", file=sys.stderr)
        return 2
    predicted = lengths @ c_fit
    fitted = capacitance > 1e-4
    error = numpy.median(numpy.abs(predicted[fitted] / capacitance[fitted] - 1.0))
    totals = lengths.sum(axis=0)

    # placement knows only a net's length: its values are the slopes of a net's
    # whole resistance and capacitance against its length, and the share of
    # the cuts that does not grow with length (about 125 ohm a net) is left out
    net_length = lengths.sum(axis=1)
    line = numpy.vstack([net_length, numpy.ones_like(net_length)]).T
    (wire_r, r_offset), (wire_c, c_offset) = (numpy.linalg.lstsq(line, values, rcond=None)[0]
                                              for values in (resistance + cut_resistance, capacitance))
    out = [f"# generated by flow/tech/fit_layer_rc.py from {len(rows)} routed nets of",
           "# " + (args.label or " ".join(args.layout)),
           f"# median capacitance error of the fit {100 * error:.1f}%; nominal values in kohm and pF",
           "# per micron of wire or per cut, for the estimates before routing only", "",
           "set layer_values {"]
    out += [f"    {layer} {r / 1e3:.5e} {c:.5e}" for layer, c, r in zip(used, c_fit, r_fit)]
    out += ["}", "set cut_values {"]
    out += [f"    {cut} {value / 1e3:.5e}" for cut, value in cuts.items() if cut != "Cont"]
    out += ["}",
            f"# placement: slopes against a net's length, {r_offset:.0f} ohm and {c_offset * 1e3:.2f} fF a net left out",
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
    for layer, c, r, total in zip(used, c_fit, r_fit, totals):
        print(f"fit_layer_rc: {layer} {c * 1e3:.4f} fF/um {r:.4f} ohm/um over {total / 1e3:.1f} mm")
    print(f"fit_layer_rc: placement {wire_c * 1e3:.4f} fF/um {wire_r:.4f} ohm/um, {c_offset * 1e3:.2f} fF and {r_offset:.0f} ohm a net left out")
    print(f"fit_layer_rc: {len(rows)} nets, median capacitance error {100 * error:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
