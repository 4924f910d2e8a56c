#!/usr/bin/env python3
"""Scan description of one level, traced from its netlist: a STIL file with
the chains, their cells and the shift and capture protocol, and a CSV of the
cells in shift order.

usage: scan_description.py LEVEL SHIFT_SDC STIL CSV NETLIST...
"""

import csv
import re
import sys

from chain_lengths import BUFFER, INVERTER, SCAN_FLOP, read_modules

LATCH = re.compile(r"sg13g2_dl(?!ygate)")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
REGISTER = re.compile(r"^(.*)\$_(DFFE?)_([NP])(?:([NP])([01]))?([NP])?_$")
SPARE = re.compile(r"^spare_\d+_flop\d$")
CLOCK = re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+\{?(\w+)\}?\]")
RESETS = {"subarray": ["rst_n"], "rx_core": ["rst_core_n", "rst_fabric_n"]}


class DescriptionError(Exception):
    pass


def drivers(module):
    """net -> (instance, output pin), for the cell pins that a clock passes through"""
    if not hasattr(module, "drivers"):
        module.drivers = {}
        outputs = {"X": "A", "Y": "A", "GCLK": "CLK"}
        for name, (cell, pins) in module.instances.items():
            for pin, source in outputs.items():
                if pin in pins and source in pins:
                    module.drivers[module.root(pins[pin][0])] = (name, pin, source)
    return module.drivers


def port_of(module, net):
    for port, direction in module.directions.items():
        if direction == "input" and port not in module.widths and module.root(port) == net:
            return port
    return None


def clock_port(module, instance):
    """the input port whose clock reaches an instance's CLK pin"""
    net = module.pin_net(instance, "CLK")
    inverted = 0
    for _ in range(256):
        port = port_of(module, net)
        if port is not None:
            if inverted:
                raise DescriptionError(f"{module.name}: {instance} is clocked on the falling edge")
            return port
        step = drivers(module).get(net)
        if step is None:
            raise DescriptionError(f"{module.name}: the clock of {instance} stops at {net}")
        driver, pin, source = step
        cell = module.instances[driver][0]
        if INVERTER.match(cell):
            inverted ^= 1
        elif not (BUFFER.match(cell) or CLOCK_GATE.match(cell)):
            raise DescriptionError(f"{module.name}: the clock of {instance} passes {cell} {driver}")
        net = module.pin_net(driver, source)
    raise DescriptionError(f"{module.name}: the clock of {instance} does not reach a port")


def trace(modules, module, chain, prefix=""):
    """cells of one chain from scan_in to scan_out, each with the parity from
    scan_in to its input, and the parity of the whole chain"""
    net = module.root(f"scan_in[{chain}]")
    outputs = {module.root(f"scan_out[{index}]"): index for index in range(module.widths["scan_out"][0] + 1)}
    cells = []
    parity = 0
    seen = set()
    while True:
        if net in seen:
            raise DescriptionError(f"{module.name} chain {chain}: loop at {net}")
        seen.add(net)
        steps = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for instance, pin, index in module.loads.get(current, []):
                cell = module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    steps.append(("flop", instance, index, inverted))
                elif LATCH.match(cell) and pin == "D":
                    steps.append(("lockup", instance, index, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((module.pin_net(instance, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((module.pin_net(instance, "Y"), 1 - inverted))
                elif cell in modules and pin == "scan_in":
                    steps.append(("block", instance, index, inverted))
            if current in outputs:
                steps.append(("out", current, outputs[current], inverted))
        if len(steps) != 1:
            raise DescriptionError(f"{module.name} chain {chain}: {len(steps)} ways on from {net} after {len(cells)} cells")
        kind, instance, index, inverted = steps[0]
        parity ^= inverted
        if kind == "out":
            if index != chain:
                raise DescriptionError(f"{module.name} chain {chain} ends at scan_out[{index}]")
            return cells, parity
        if kind == "block":
            inner = modules[module.instances[instance][0]]
            inner_cells, inner_parity = trace(modules, inner, index, prefix + instance.lstrip("\\") + "/")
            inner_clock = {}
            for cell in inner_cells:
                port = cell["clock"]
                if port not in inner_clock:
                    inner_clock[port] = clock_port_through(module, instance, port)
                cell["clock"] = inner_clock[port]
                cell["parity"] ^= parity
            cells.extend(inner_cells)
            parity ^= inner_parity
            net = module.pin_net(instance, "scan_out", index)
            continue
        cells.append({
            "kind": kind,
            "instance": instance,
            "cell": prefix + instance.lstrip("\\"),
            "clock": clock_port(module, instance) if kind == "flop" else "",
            "parity": parity,
        })
        net = module.pin_net(instance, "Q")


def clock_port_through(module, instance, port):
    """the top port that drives a block's clock pin"""
    net = module.pin_net(instance, port)
    source = port_of(module, net)
    if source is not None:
        return source
    step = drivers(module).get(net)
    while step is not None:
        driver, pin, input_pin = step
        cell = module.instances[driver][0]
        if not BUFFER.match(cell):
            break
        net = module.pin_net(driver, input_pin)
        source = port_of(module, net)
        if source is not None:
            return source
        step = drivers(module).get(net)
    raise DescriptionError(f"{module.name}: the clock pin {port} of {instance} does not reach a port")


def register_name(cell):
    """the RTL register bit that a flop holds, and whether it holds its
    complement: the scan flop resets to 0, so a register that resets to 1
    is kept inverted"""
    parts = cell.split("/")
    if SPARE.match(parts[-1]):
        return "(spare) " + ".".join(parts), False
    match = REGISTER.match(parts[-1])
    if match is None:
        raise DescriptionError(f"flop {cell} carries no register name")
    name = ".".join(parts[:-1] + [match.group(1)])
    return name, match.group(5) == "1"


def shift_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = CLOCK.search(line)
            if match:
                clocks[match.group(3)] = float(match.group(2))
    if not clocks:
        raise DescriptionError(f"{path} creates no clock")
    return clocks


def bits(module, direction):
    names = []
    for port in sorted(module.directions):
        if module.directions[port] != direction:
            continue
        if port in module.widths:
            high, low = module.widths[port]
            step = -1 if high >= low else 1
            names.extend(f"{port}[{index}]" for index in range(high, low + step, step))
        else:
            names.append(port)
    return names


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def write_stil(path, level, module, chains, clocks, sources):
    period = max(clocks.values())
    inputs = bits(module, "input")
    outputs = bits(module, "output")
    scan_in = [f"scan_in[{chain}]" for chain in range(len(chains))]
    scan_out = [f"scan_out[{chain}]" for chain in range(len(chains))]
    resets = RESETS[level]
    held = set(clocks) | set(resets) | {"scan_en", "scan_mode"}
    data_inputs = [name for name in inputs if name.split("[")[0] not in held and name not in scan_in]
    data_outputs = [name for name in outputs if name not in scan_out]
    scan_clocks = sorted(clocks)
    lines = []
    add = lines.append

    add("STIL 1.0;")
    add("")
    add("Header {")
    add(f'  Title "{level} scan structures and protocol";')
    add("  History {")
    add(f"    Ann {{* generated by tests/scan/scan_description.py from {' '.join(sources)} *}}")
    add("    Ann {* structures and procedures only, no patterns *}")
    add("  }")
    add("}")
    add("")
    add("Signals {")
    for name in inputs:
        role = ""
        if name in scan_in:
            role = " { ScanIn; }"
        add(f'  "{name}" In;{role}' if not role else f'  "{name}" In{role}')
    for name in outputs:
        role = ""
        if name in scan_out:
            role = " { ScanOut; }"
        add(f'  "{name}" Out;{role}' if not role else f'  "{name}" Out{role}')
    add("}")
    add("")
    add("SignalGroups {")
    add(f"  \"_pi\" = '{quoted(data_inputs)}';")
    add(f"  \"_po\" = '{quoted(data_outputs)}';")
    add(f"  \"_si\" = '{quoted(scan_in)}';")
    add(f"  \"_so\" = '{quoted(scan_out)}';")
    add(f"  \"_clocks\" = '{quoted(scan_clocks)}';")
    add("}")
    add("")
    add("ScanStructures {")
    for chain, (cells, parity) in enumerate(chains):
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        add(f'  ScanChain "chain_{chain}" {{')
        add(f"    ScanLength {len(flops)};")
        add(f'    ScanIn "scan_in[{chain}]";')
        add(f'    ScanOut "scan_out[{chain}]";')
        add(f"    ScanInversion {parity};")
        add(f'    ScanMasterClock "{flops[0]["clock"]}";')
        lockups = [cell["cell"] for cell in cells if cell["kind"] == "lockup"]
        add(f"    Ann {{* lockup latches: {' '.join(lockups) if lockups else 'none'} *}}")
        add("    ScanCells")
        previous = 0
        for cell in flops:
            mark = "! " if cell["parity"] != previous else ""
            previous = cell["parity"]
            add(f'      {mark}"{cell["cell"]}"')
        add("    ;")
        add("  }")
    add("}")
    add("")
    rise = period / 2
    strobe = rise - period / 8
    add("Timing {")
    add('  WaveformTable "_scan_" {')
    add(f"    Period '{period:g}ns';")
    add("    Waveforms {")
    add("      \"_pi\" + \"_si\" + \"scan_en\" + \"scan_mode\" { 01 { '0ns' D/U; } }")
    for reset in resets:
        add(f"      \"{reset}\" {{ 01 {{ '0ns' D/U; }} }}")
    add(f"      \"_po\" + \"_so\" {{ LHX {{ '0ns' X; '{strobe:g}ns' L/H/X; }} }}")
    add(f"      \"_clocks\" {{ 0P {{ '0ns' D; '{rise:g}ns' D/U; }} }}")
    add("    }")
    add("  }")
    add("}")
    add("")
    reset_values = " ".join(f'"{reset}" = 1;' for reset in resets)
    clock_off = " ".join(f'"{clock}" = 0;' for clock in scan_clocks)
    clock_pulse = " ".join(f'"{clock}" = P;' for clock in scan_clocks)
    add("Procedures {")
    add("  Ann {* test_setup once, then for each pattern load_unload and capture, and a last load_unload;")
    add("     each load_unload unloads the previous capture while it loads the next pattern *}")
    add('  "load_unload" {')
    add('    W "_scan_";')
    add(f'    C {{ "scan_mode" = 1; "scan_en" = 1; {reset_values} {clock_off} "_so" = \\r{len(chains)} X; }}')
    add(f'    Shift {{ V {{ "_si" = \\r{len(chains)} #; "_so" = \\r{len(chains)} #; {clock_pulse} }} }}')
    add("  }")
    add('  "capture" {')
    add('    W "_scan_";')
    add(f'    F {{ "scan_mode" = 1; {reset_values} }}')
    add(f'    V {{ "scan_en" = 0; "_pi" = \\r{len(data_inputs)} #; "_po" = \\r{len(data_outputs)} #; {clock_pulse} }}')
    add("  }")
    add("}")
    add("")
    add("MacroDefs {")
    add('  "test_setup" {')
    add('    W "_scan_";')
    add(f'    V {{ "scan_mode" = 1; "scan_en" = 1; {reset_values} {clock_off} }}')
    add("  }")
    add("}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cells(path, chains):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "position", "kind", "cell", "register", "polarity", "clock",
                         "inverted_from_scan_in", "inverted_to_scan_out"])
        for chain, (cells, parity) in enumerate(chains):
            position = 0
            for cell in cells:
                inversions = [cell["parity"], cell["parity"] ^ parity]
                if cell["kind"] == "flop":
                    name, complemented = register_name(cell["cell"])
                    polarity = "inverted" if complemented else "same"
                    writer.writerow([chain, position, "flop", cell["cell"], name, polarity, cell["clock"]] + inversions)
                    position += 1
                else:
                    writer.writerow([chain, "", "lockup", cell["cell"], "", "", ""] + inversions)


def main():
    level, sdc, stil, cells_csv = sys.argv[1:5]
    netlists = sys.argv[5:]
    modules = read_modules(netlists)
    module = modules[level]
    try:
        clocks = shift_clocks(sdc)
        chains = [trace(modules, module, chain) for chain in range(module.widths["scan_in"][0] + 1)]
        names = set()
        for chain, (cells, parity) in enumerate(chains):
            flops = [cell for cell in cells if cell["kind"] == "flop"]
            if not flops:
                raise DescriptionError(f"{level} chain {chain} holds no flop")
            domains = {cell["clock"] for cell in flops}
            if len(domains) != 1:
                raise DescriptionError(f"{level} chain {chain} mixes the clocks {' '.join(sorted(domains))}")
            if domains - set(clocks):
                raise DescriptionError(f"{level} chain {chain} runs on {' '.join(domains)}, which {sdc} does not clock")
            for cell in flops:
                name, complemented = register_name(cell["cell"])
                if name in names:
                    raise DescriptionError(f"{level}: two flops hold {name}")
                names.add(name)
        write_stil(stil, level, module, chains, clocks, [sdc] + netlists)
        write_cells(cells_csv, chains)
    except DescriptionError as error:
        sys.exit(f"scan_description: {error}")
    lengths = [sum(cell["kind"] == "flop" for cell in cells) for cells, parity in chains]
    lockups = sum(cell["kind"] == "lockup" for cells, parity in chains for cell in cells)
    print(f"{level}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, {lockups} lockup latches")


if __name__ == "__main__":
    main()
