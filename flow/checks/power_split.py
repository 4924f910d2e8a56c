#!/usr/bin/env python3
"""Power of both levels split by sign-off's groups, cell class, unit and register group.

usage: power_split.py [--build DIR] [--top LEVEL] [--libs LIST] [--groups N] [--top-groups N] [--suffix _160 --design FILE] --tables FILE

Reads each level's sign-off run (report.json, power/instances.tsv,
activity/activity.tcl) and its routed and synthesized netlists under DIR.
Writes the tables as RST to FILE and a summary to stdout. Exits 2 when an
input is missing, a figure is absent or a line cannot be read.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes
import memory_power
from memory_power import Unreadable

MEMORY = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITION = "subarray"
SIGNOFF_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
FLOP = re.compile(r"sg13g2_s?dfr")
FIT_PINS = ["CLK", "D", "SCD", "Q"]
FIT_MINIMUM = 100
FREE_RUNNING = 0.99


# inputs

def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"sign-off report {path}: {error}")
    for figure in SIGNOFF_FIGURES + ["period_clk_core_ns"]:
        if not isinstance(figures.get(figure), (int, float)):
            raise Unreadable(f"sign-off report {path}: no figure {figure}")
    return figures


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"instance power {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path}:1: unparsed line")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances[fields[0].replace("\\", "")] = (fields[1], [float(value) for value in fields[2:]])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line")
    return instances


def output_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        for cell in memory_power.read_liberty(path).find("cell"):
            for group in cell.find("pin") + cell.find("bus"):
                if group.attrs.get("direction") == "output":
                    outputs[cell.args[0]].update(group.args)
    return outputs


CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def read_connections(path):
    """Instances of a netlist with each pin's nets, a bus pin as a list."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Unreadable(f"netlist {path}: no instances")
    return instances


# names

def group_name(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_name(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return "partition inputs" if name.startswith("g_partition") else None


# attribution through the netlist

def reached_groups(connections, outputs, stops):
    """Register groups, gates, macros and ports that each other cell feeds."""
    loads = defaultdict(list)
    for name, (cell, pins) in connections.items():
        for pin, nets in pins.items():
            if pin not in outputs[cell] and not pin.startswith(("A_DOUT", "B_DOUT")):
                for net in nets:
                    loads[net].append(name)
    successors = {}
    terminals = {}
    for name, (cell, pins) in connections.items():
        if name in stops:
            continue
        following, ends = set(), set()
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                continue
            for net in nets:
                if not loads.get(net):
                    ends.add("ports")
                for load in loads.get(net, []):
                    if load in stops:
                        ends.add(stops[load])
                    else:
                        following.add(load)
        successors[name] = following
        terminals[name] = ends

    # reverse topological order
    waiting = {name: 0 for name in successors}
    for following in successors.values():
        for load in following:
            waiting[load] += 1
    order = [name for name, count in waiting.items() if count == 0]
    for name in order:
        for load in successors[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    if len(order) != len(successors):
        raise Unreadable(f"{len(successors) - len(order)} cells sit on combinational loops")
    reach = {}
    for name in reversed(order):
        found = set(terminals[name])
        for load in successors[name]:
            found |= reach[load]
        reach[name] = frozenset(found)
    return reach


# per-toggle energies of the flops

def fit_energies(flops, activity):
    """Internal power of each flop master against its pins' toggle rates.

    Least squares without a constant, over every flop of the master; a pin
    whose energy comes out negative is dropped and the rest fitted again,
    since D and Q toggle together on flops clocked every cycle.
    """
    energies = {}
    by_master = defaultdict(list)
    for name, (cell, powers) in flops.items():
        by_master[cell].append((name, powers[0]))
    fallback = max(by_master, key=lambda cell: len(by_master[cell]))
    for cell, members in sorted(by_master.items(), key=lambda item: -len(item[1])):
        if len(members) < FIT_MINIMUM:
            energies[cell] = dict(energies[fallback], flops=len(members), fitted=False)
            continue
        rates = numpy.array([[activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in FIT_PINS] for name, _ in members])
        internal = numpy.array([power for _, power in members])
        pins = list(range(len(FIT_PINS)))
        while True:
            solution = numpy.linalg.lstsq(rates[:, pins], internal, rcond=None)[0]
            if solution.min() >= 0.0:
                break
            del pins[int(solution.argmin())]
        energy = dict.fromkeys(FIT_PINS, 0.0)
        energy.update({FIT_PINS[pin]: float(value) for pin, value in zip(pins, solution)})
        residual = float(numpy.sqrt(numpy.mean((rates[:, pins] @ solution - internal) ** 2)))
        energies[cell] = dict(energy, flops=len(members), fitted=True, residual=residual / float(numpy.mean(internal)))
    return energies


def clock_sources(connections, outputs):
    """The port behind each clock pin and clock buffer input, through buffers and gates."""
    drivers = {}
    for name, (cell, pins) in connections.items():
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    drivers[net] = pins

    def source(net):
        for _ in range(100):
            if net not in drivers:
                return net
            net = (drivers[net].get("CLK") or drivers[net].get("A") or [None])[0]
        return None

    found = {}
    for name, (cell, pins) in connections.items():
        if FLOP.match(cell) and "CLK" in pins:
            found[name] = source(pins["CLK"][0])
        elif cell_classes.CLOCK_TREE.match(name) and "A" in pins:
            found[name] = source(pins["A"][0])
    return found


# one level

def split_level(build, level, libs, copies=None, suffix=""):
    signoff = Path(build) / "signoff" / f"{level}{suffix}"
    figures = read_report(signoff / "report.json")
    instances = read_instances(signoff / "power" / "instances.tsv")
    activity = memory_power.read_activity(str(signoff / "activity" / "activity.tcl"))
    connections = read_connections(Path(build) / level / "final.v")
    synthesized = cell_classes.read_synthesized(Path(build) / level / "synth.v")
    liberty = [lib for lib in libs if "stdcell" in lib or f"/{MEMORY}_" in lib]
    if level != PARTITION:
        liberty.append(str(Path(build) / PARTITION / f"{PARTITION}_typ.lib"))
    outputs = output_pins(liberty)
    clocks = clock_sources(connections, outputs)

    def clock_rate(name):
        return 1e9 / figures.get(f"period_{clocks.get(name)}_ns", figures["period_clk_core_ns"])

    # classes
    blocks = {cell for cell, _ in instances.values() if cell.startswith("RM_") or cell == PARTITION}
    classes = {}
    for name, (cell, powers) in instances.items():
        kind = cell_classes.classify(name, cell, blocks, synthesized)
        if kind == "fill, decap and tap cells":
            continue
        if kind in ("memories", "partitions"):
            kind = "macros"
        elif kind == "clock tree buffers and inverters":
            rate = activity.get(f"{name}.A", (None, None))[0]
            if rate is None:
                raise Unreadable(f"{level}: no activity on the input of clock buffer {name}")
            kind = "clock buffers, free-running" if rate >= FREE_RUNNING * 2 * clock_rate(name) else "clock buffers, behind a gate"
        elif kind == "repair buffers" and re.match(r"(input|output)\d", name):
            kind = "port buffers"
        classes[name] = kind
    missing = sorted(set(classes) - set(connections))
    if missing:
        raise Unreadable(f"{level}: {len(missing)} instances of the power report are not in the netlist ({missing[0]})")

    # units: named cells by their prefix, the rest by the register groups they feed
    stops = {}
    for name, (cell, _) in connections.items():
        if FLOP.match(cell):
            stops[name] = group_name(name)
        elif unit_name(name) and (cell_classes.CLOCK_GATE.match(cell) or cell in blocks):
            stops[name] = unit_name(name)
    reach = reached_groups(connections, outputs, stops)
    units = defaultdict(lambda: [0.0, 0.0, 0.0])
    fed = defaultdict(float)
    for name, kind in classes.items():
        total = instances[name][1][3]
        if total == 0.0:
            continue
        if name in stops:
            units[unit_name(name) or "other"][0] += total
            continue
        targets = reach.get(name) or {"unconnected"}
        column = 2 if kind.startswith("clock buffers") else 1
        for target in targets:
            units[unit_name(target) or target][column] += total / len(targets)
            if column == 1:
                fed[target] += total / len(targets)

    # register groups
    flops = {name: instances[name] for name, kind in classes.items() if kind == "flops"}
    energies = fit_energies(flops, activity)
    groups = defaultdict(lambda: defaultdict(float))
    for name, (cell, powers) in flops.items():
        rates = {pin: activity.get(f"{name}.{pin}", (None, None))[0] for pin in ("CLK", "D", "Q")}
        if None in rates.values():
            raise Unreadable(f"{level}: no activity on the pins of {name}")
        entry = groups[group_name(name)]
        entry["bits"] += 1
        entry["power"] += powers[3]
        entry["clock"] += rates["CLK"] / (2 * clock_rate(name))
        entry["q"] += rates["Q"] / clock_rate(name)
        entry["d"] += energies[cell]["D"] * rates["D"]

    total = sum(powers[3] for powers in (instances[name][1] for name in classes))
    return {
        "level": level, "figures": figures, "classes": classes, "instances": instances, "units": units,
        "groups": groups, "fed": fed, "energies": energies, "total": total, "copies": copies,
    }


def hand_count(build, libs_path, suffix="", design="designs/subarray.json"):
    """The banks of one partition, counted as make memory-power counts them."""
    with open(design) as handle:
        period_ns = float(json.load(handle)["clocks"][0]["period_ns"])
    libs = Path(libs_path).read_text().split()
    macro_lib = [lib for lib in libs if f"/{MEMORY}_" in lib]
    cell_lib = [lib for lib in libs if "stdcell" in lib]
    if len(macro_lib) != 1 or len(cell_lib) != 1:
        raise Unreadable(f"{libs_path}: needs one Liberty of {MEMORY} and one of the cells")
    model = memory_power.macro_model(macro_lib[0], MEMORY)
    buffers, ties = memory_power.cell_functions(cell_lib[0])
    netlist, banks = memory_power.read_netlist(str(Path(build) / PARTITION / "final.v"), MEMORY)
    root = memory_power.net_sources(netlist, buffers, ties)
    activity = memory_power.read_activity(str(Path(build) / "signoff" / f"{PARTITION}{suffix}" / "activity" / "activity.tcl"))
    return sum(memory_power.bank_power(bank, pins, model, root, activity, period_ns)["total_w"] for bank, pins in banks) * 1e3


# tables

def mw(value):
    return f"{value:.3f}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}%"


def level_tables(split, hand_mw, partition_hand_mw, top_groups):
    figures = split["figures"]
    power = figures["power_mw"]
    level = split["level"]
    out = []

    # sign-off's own figures
    rows = [[figure.replace("_mw", "").replace("_", " "), mw(figures[figure]), share(figures[figure], power)]
            for figure in SIGNOFF_FIGURES]
    if level == PARTITION:
        with_hand = power - figures["macro_power_mw"] + hand_mw
        rows.append(["banks, hand count", mw(hand_mw), ""])
    else:
        own = power - figures["macro_power_mw"]
        with_hand = own + split["copies"] * partition_hand_mw
        rows.append([f"{split['copies']} partitions with the banks' hand count", mw(split["copies"] * partition_hand_mw), ""])
        rows.append(["own logic (power less macro)", mw(own), share(own, power)])
    rows.append(["power with the banks' hand count", mw(with_hand), ""])
    out.append((f"{level}: sign-off's figures (mW)", cell_classes.table(["figure", "mW", "share"], rows)))

    # cell classes
    counts = defaultdict(lambda: [0, 0.0])
    for name, kind in split["classes"].items():
        counts[kind][0] += 1
        counts[kind][1] += split["instances"][name][1][3] * 1e3
    rows = [[kind, f"{count:,}", mw(value), share(value, power)]
            for kind, (count, value) in sorted(counts.items(), key=lambda item: -item[1][1])]
    rows.append(["instances, summed", f"{sum(count for count, _ in counts.values()):,}", mw(split["total"] * 1e3),
                 share(split["total"] * 1e3, power)])
    out.append((f"{level}: power by cell class", cell_classes.table(["class", "cells", "mW", "share"], rows)))

    # units
    rows = []
    for unit, (named, logic, clock) in sorted(split["units"].items(), key=lambda item: -sum(item[1])):
        rows.append([unit, mw(named * 1e3), mw(logic * 1e3), mw(clock * 1e3), mw((named + logic + clock) * 1e3),
                     share((named + logic + clock) * 1e3, power)])
    out.append((f"{level}: power by unit", cell_classes.table(["unit", "own cells", "logic and buffers fed", "clock buffers", "mW", "share"], rows)))

    # register groups
    groups = sorted(split["groups"].items(), key=lambda item: -item[1]["power"])
    rows = []
    for name, entry in groups[:top_groups]:
        bits = entry["bits"]
        rows.append([name, f"{int(bits):,}", mw(entry["power"] * 1e3), mw(split["fed"].get(name, 0.0) * 1e3),
                     f"{entry['clock'] / bits:.3f}", f"{entry['q'] / bits:.3f}", share(entry["d"], entry["power"])])
    flops = sum(entry["power"] for entry in split["groups"].values()) * 1e3
    rows.append([f"all {len(groups)} groups", f"{int(sum(entry['bits'] for _, entry in groups)):,}", mw(flops),
                 mw(sum(split["fed"].get(name, 0.0) for name, _ in groups) * 1e3),
                 "", "", share(sum(entry["d"] for _, entry in groups) * 1e3, flops)])
    out.append((f"{level}: register groups by power, {min(top_groups, len(groups))} of {len(groups)}",
                cell_classes.table(["register group", "bits", "mW", "logic fed mW", "clock duty", "Q changes", "D pin"], rows)))

    fits = []
    for cell, energy in split["energies"].items():
        if energy["fitted"]:
            fits.append(f"{cell} ({energy['flops']:,} flops): "
                        + ", ".join(f"{pin} {energy[pin] * 1e15:.1f}" for pin in FIT_PINS)
                        + f" fJ a toggle, rms residual {100 * energy['residual']:.0f}% of the mean")
        else:
            fits.append(f"{cell} ({energy['flops']:,} flops): too few to fit, energies of the largest master taken")
    return out, with_hand, fits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", default="rx_core")
    parser.add_argument("--libs", default="build/tech/lib_typ.list")
    parser.add_argument("--groups", type=int, default=25)
    parser.add_argument("--top-groups", type=int, default=10)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--suffix", default="", help="of the grade's sign-off folders, _160 for 160 MHz")
    parser.add_argument("--design", default=f"designs/{PARTITION}.json", help="the partition's design file of the grade")
    options = parser.parse_args()

    try:
        libs = Path(options.libs).read_text().split()
        hand = hand_count(options.build, options.libs, options.suffix, options.design)
        partition = split_level(options.build, PARTITION, libs, suffix=options.suffix)
        copies = len([1 for cell, _ in read_connections(Path(options.build) / options.top / "final.v").values()
                      if cell == PARTITION])
        if copies == 0:
            raise Unreadable(f"{options.top}: no instance of {PARTITION}")
        top = split_level(options.build, options.top, libs, copies, options.suffix)
        partition_tables, partition_hand, partition_fits = level_tables(partition, hand, None, options.groups)
        top_tables, core_hand, top_fits = level_tables(top, None, partition_hand, options.top_groups)
        for split in (partition, top):
            figures = split["figures"]
            expected = figures["power_mw"] - (figures["macro_power_mw"] if split["level"] != PARTITION else 0.0)
            if abs(split["total"] * 1e3 - expected) > 0.001 * figures["power_mw"]:
                raise Unreadable(f"{split['level']}: the instances add up to {split['total'] * 1e3:.3f} mW, "
                                 f"sign-off gives {expected:.3f} mW")
    except Unreadable as error:
        print(f"power split: cannot split: {error}", file=sys.stderr)
        return 2

    lines = []
    for title, text in partition_tables + top_tables:
        lines += [f".. {title}", "", text, ""]
    lines += [".. per-toggle internal energies of the flops, fitted over each master's flops", ""]
    lines += [f"- {level}: {fit}" for level, fits in ((PARTITION, partition_fits), (options.top, top_fits)) for fit in fits]
    Path(options.tables).write_text("\n".join(lines) + "\n")

    for split, with_hand in ((partition, partition_hand), (top, core_hand)):
        figures = split["figures"]
        classes = defaultdict(float)
        for name, kind in split["classes"].items():
            classes[kind] += split["instances"][name][1][3] * 1e3
        largest = ", ".join(f"{kind} {value:.2f}" for kind, value in sorted(classes.items(), key=lambda item: -item[1])[:4])
        print(f"power split: {split['level']} {figures['power_mw']:.3f} mW, with the banks' hand count {with_hand:.3f} mW; "
              f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
              f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}")
        print(f"power split: {split['level']} largest classes (mW): {largest}")
    print(f"power split: banks {hand:.3f} mW a partition by hand; tables in {options.tables}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
