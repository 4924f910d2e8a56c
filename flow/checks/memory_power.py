#!/usr/bin/env python3
"""Power of the history banks, counted from the macro's Liberty and the workload's activity.

usage: memory_power.py LEVEL COPIES [--libs LIST] [--netlist FILE] [--activity FILE] [--design FILE]

Prints each bank's accesses and power and the sum for one partition and for
COPIES of it. Exits 2 when an input is missing, cannot be read, or leaves the
count undecided.
"""

import argparse
import json
import re
import sys

BLOCK_CYCLES = 4096
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Unreadable(Exception):
    pass


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"\[]*\[[^\]]*\][^\s(){}:;,"]*|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or name in g.args)]


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0

    def skip_newlines(index):
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        return index

    while True:
        position = skip_newlines(position)
        if position >= len(tokens):
            break
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"liberty {path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        position = skip_newlines(position + 1)
        if position >= len(tokens):
            raise Unreadable(f"liberty {path}: ends inside {name}")
        if tokens[position] == ":":
            value = []
            position += 1
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attrs[name] = " ".join(value)
        elif tokens[position] == "(":
            args = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position = skip_newlines(position + 1)
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise Unreadable(f"liberty {path}: unexpected '{tokens[position]}' after {name}")
    if len(stack) != 1:
        raise Unreadable(f"liberty {path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"liberty {path}: no library group")
    return libraries[0]


def unit(text, base):
    match = re.fullmatch(r"\s*([\d.]+)\s*([fpnum]?)" + base + r"\s*", text or "", flags=re.I)
    if not match:
        raise Unreadable(f"unit '{text}' is not in {base}")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


def scalar(group, path, pin):
    values = group.attrs.get("values")
    if not values:
        return 0.0
    numbers = [float(number) for value in values for number in value.replace(",", " ").split()]
    if len(numbers) != 1:
        raise Unreadable(f"liberty {path}: {pin} has a power table, which this count does not interpolate")
    return numbers[0]


def macro_model(path, cell_name):
    library = read_liberty(path)
    cells = library.find("cell", cell_name)
    if not cells:
        raise Unreadable(f"liberty {path}: no cell {cell_name}")
    cell = cells[0]
    load = library.attrs.get("capacitive_load_unit")
    if not load:
        raise Unreadable(f"liberty {path}: no capacitive_load_unit")
    volt = unit(library.attrs.get("voltage_unit", "").strip('"'), "V")
    energy_unit = float(load[0]) * unit("1" + load[1], "f") * volt
    leakage_unit = unit(library.attrs.get("leakage_power_unit", "").strip('"'), "W")
    if "cell_leakage_power" not in cell.attrs:
        raise Unreadable(f"liberty {path}: {cell_name} has no cell_leakage_power")
    model = {
        "corner": library.attrs.get("default_operating_conditions", library.args[0]),
        "voltage": float(library.attrs.get("nom_voltage", "nan")),
        "temperature": float(library.attrs.get("nom_temperature", "nan")),
        "leakage_w": float(cell.attrs["cell_leakage_power"]) * leakage_unit,
        "pins": {},
    }
    pins = [(g, g) for g in cell.find("pin")]
    for bus in cell.find("bus"):
        pins += [(g, bus) for g in bus.find("pin")]
    for pin, owner in pins:
        for name in pin.args:
            entry = model["pins"].setdefault(name, {"clock": False, "powers": []})
            entry["clock"] |= owner.attrs.get("clock", "") == "true" or pin.attrs.get("clock", "") == "true"
            for power in pin.find("internal_power"):
                rise = [scalar(g, path, name) for g in power.find("rise_power")]
                fall = [scalar(g, path, name) for g in power.find("fall_power")]
                entry["powers"].append((power.attrs.get("when", ""), sum(rise) * energy_unit,
                                        sum(fall) * energy_unit))
    bits = {}
    for name, entry in model["pins"].items():
        for bit in expand(name):
            if entry["powers"] or bit not in bits:
                bits[bit] = entry
    model["pins"] = bits
    return model


def cell_functions(path):
    buffers, ties = {}, {}
    for cell in read_liberty(path).find("cell"):
        inputs = [p.args[0] for p in cell.find("pin") if p.attrs.get("direction") == "input"]
        outputs = [p for p in cell.find("pin") if p.attrs.get("direction") == "output"]
        if len(outputs) != 1:
            continue
        function = outputs[0].attrs.get("function", "").strip()
        if not inputs and function in ("0", "1"):
            ties[cell.args[0]] = (outputs[0].args[0], int(function))
        elif inputs == [function]:
            buffers[cell.args[0]] = (function, outputs[0].args[0])
    if not buffers or not ties:
        raise Unreadable(f"liberty {path}: no buffer or tie cell found")
    return buffers, ties


# netlist and activity

def read_netlist(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    banks = sorted((name, pins) for cell, name, pins in instances if cell == macro)
    if not banks:
        raise Unreadable(f"netlist {path}: no instance of {macro}")
    return instances, banks


def net_sources(instances, buffers, ties):
    sources = {}
    for cell, name, pins in instances:
        if cell in buffers:
            source, target = buffers[cell]
            if target in pins and source in pins:
                sources[pins[target]] = ("net", pins[source])
        elif cell in ties:
            output, value = ties[cell]
            if output in pins:
                sources[pins[output]] = ("constant", value)

    def root(net):
        seen = set()
        while net in sources and net not in seen:
            seen.add(net)
            kind, value = sources[net]
            if kind == "constant":
                return value
            net = value
        return net

    return root


def read_activity(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Unreadable(f"activity {path}: {error}")
    activity = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*', line)
        if not match:
            raise Unreadable(f"activity {path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"activity {path}: no pin activity")
    return activity


# count

def condition_probability(when, bank, pins, root, activity):
    if not when:
        return 1.0
    names = set(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", when))
    if not re.fullmatch(r"[\w\s!&|()\[\]]*", when):
        raise Unreadable(f"{bank}: condition '{when}' has an operator this count does not read")
    sources = {}
    for name in names:
        if name not in pins:
            raise Unreadable(f"{bank}: condition pin {name} is not connected in the netlist")
        sources[name] = root(pins[name])
    variables = {source for source in sources.values() if source not in (0, 1)}
    if len(variables) > 1:
        raise Unreadable(f"{bank}: '{when}' joins {len(variables)} independent nets, so its duty is unknown")
    duty = 0.0
    if variables:
        duties = {activity[f"{bank}.{name}"][1] for name, source in sources.items()
                  if source in variables and f"{bank}.{name}" in activity}
        if not duties:
            raise Unreadable(f"{bank}: no activity on the pins of '{when}'")
        if max(duties) - min(duties) > 1e-4:
            raise Unreadable(f"{bank}: pins of one net in '{when}' have different duties {sorted(duties)}")
        duty = duties.pop()
    expression = re.sub(r"!", " not ", when.replace("&", " and ").replace("|", " or "))
    expression = re.sub(r"[A-Za-z_]\w*(?:\[\d+\])?", lambda m: m.group(0) if m.group(0) in ("not", "and", "or")
                        else f"value['{m.group(0)}']", expression)
    probability = 0.0
    for level, weight in ((1, duty), (0, 1.0 - duty)):
        value = {name: (source if source in (0, 1) else level) for name, source in sources.items()}
        if eval(expression, {}, {"value": value}):
            probability += weight
    return probability


def bank_power(bank, pins, model, root, activity, period_ns):
    result = {"access_w": 0.0, "pins_w": 0.0, "leakage_w": model["leakage_w"], "ports": {}}
    clocked = 0
    for pin, entry in model["pins"].items():
        key = f"{bank}.{pin}"
        if key not in activity:
            raise Unreadable(f"{bank}: no activity for pin {pin}")
        density, _ = activity[key]
        if density == 0.0 or not (entry["powers"] or entry["clock"]):
            continue
        if entry["clock"]:
            if max((rise for _, rise, _ in entry["powers"]), default=0.0) <= 0.0:
                raise Unreadable(f"{bank}: clock pin {pin} toggles, but the Liberty gives it no access energy")
            rate = density / 2.0
            if abs(rate * period_ns * 1e-9 - 1.0) > 0.01:
                raise Unreadable(f"{bank}: {pin} runs at {rate / 1e6:.2f} MHz, the clock at {1e3 / period_ns:.2f} MHz")
            clocked += 1
            states = [(condition_probability(when, bank, pins, root, activity), rise, fall)
                      for when, rise, fall in entry["powers"]]
            power = sum(probability * (rise + fall) for probability, rise, fall in states) * rate
            duty = sum(probability for probability, rise, fall in states if rise + fall > 0.0)
            energy = sum(probability * (rise + fall) for probability, rise, fall in states) / duty if duty else 0.0
            result["ports"][pin] = {"per_block": duty * BLOCK_CYCLES, "rate": duty * rate,
                                    "energy_j": energy, "power_w": power}
            result["access_w"] += power
        else:
            toggle = sum(condition_probability(when, bank, pins, root, activity) * (rise + fall) / 2.0
                         for when, rise, fall in entry["powers"])
            result["pins_w"] += toggle * density
    if not clocked:
        raise Unreadable(f"{bank}: no clock pin with access energy is active")
    result["total_w"] = result["access_w"] + result["pins_w"] + result["leakage_w"]
    return result


def count_banks(libs_list, netlist, activity_path, design, macro):
    try:
        with open(libs_list) as handle:
            libs = handle.read().split()
        with open(design) as handle:
            period_ns = float(json.load(handle)["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise Unreadable(str(error))
    macro_libs = [lib for lib in libs if f"/{macro}_" in lib]
    cell_libs = [lib for lib in libs if "stdcell" in lib]
    if len(macro_libs) != 1 or len(cell_libs) != 1:
        raise Unreadable(f"{libs_list}: needs one Liberty of {macro} and one of the cells")
    model = macro_model(macro_libs[0], macro)
    buffers, ties = cell_functions(cell_libs[0])
    instances, banks = read_netlist(netlist, macro)
    root = net_sources(instances, buffers, ties)
    activity = read_activity(activity_path)
    results = [(bank, bank_power(bank, pins, model, root, activity, period_ns)) for bank, pins in banks]
    return model, macro_libs[0], period_ns, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("copies", type=int)
    parser.add_argument("--libs", default="build/tech/lib_typ.list")
    parser.add_argument("--netlist")
    parser.add_argument("--activity")
    parser.add_argument("--design")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    options = parser.parse_args()
    netlist = options.netlist or f"build/{options.level}/final.v"
    activity_path = options.activity or f"build/signoff/{options.level}/activity/activity.tcl"
    design = options.design or f"designs/{options.level}.json"

    try:
        model, macro_lib, period_ns, results = count_banks(options.libs, netlist, activity_path, design, options.macro)
    except Unreadable as error:
        print(f"memory power: cannot count: {error}")
        return 2

    print(f"memory power: {options.macro}, {model['corner']}, {model['voltage']:.2f} V, "
          f"{model['temperature']:.0f} C ({macro_lib})")
    print(f"memory power: activity {activity_path} on {netlist}, clock {1e3 / period_ns:.2f} MHz, "
          f"{BLOCK_CYCLES}-cycle block")
    print(f"{'bank':<44} {'pin':>5} {'per block':>9} {'per us':>7} {'pJ each':>7} {'uW':>8}")
    for bank, result in results:
        for port, entry in sorted(result["ports"].items()):
            print(f"{bank:<44} {port:>5} {entry['per_block']:9.1f} {entry['rate'] * 1e-6:7.3f} "
                  f"{entry['energy_j'] * 1e12:7.2f} {entry['power_w'] * 1e6:8.2f}")
        print(f"{bank:<44} {'other':>5} {'':9} {'':7} {'':7} {result['pins_w'] * 1e6:8.2f}")
        print(f"{bank:<44} {'leak':>5} {'':9} {'':7} {'':7} {result['leakage_w'] * 1e6:8.2f}")
    partition = sum(result["total_w"] for _, result in results)
    print(f"memory power: {options.level}, {len(results)} banks, {partition * 1e3:.4f} mW; "
          f"{options.copies} partitions {options.copies * partition * 1e3:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
