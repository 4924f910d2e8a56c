"""Fan-in cones of the ECO's registers in both syntheses, for the ECO stage.

Writes a Tcl file that the stage sources: the registers, release 1.2's cone
(cells and start points), and the patched cone with its connections. Before
that, both netlists are simulated from the same random start state and every
register input, macro input and output port is compared, so that a register
that the patch changes but the list leaves out stops the run.
"""

import argparse
import collections
import random
import re
import sys

# registers, latches and clock gates start a cone, as do macros and ports
START = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
CONNECTION = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[(){},.]")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


class NetlistError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if text.count("endmodule") != 1:
        raise NetlistError(f"{path}: expected one flat module")
    ports = {}
    cells = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = name.strip().lstrip("\\")
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError(f"{path}: cannot parse '{statement[:60]}'")
        master, name = instance.group(1), instance.group(2).lstrip("\\")
        cells[name] = (master, connections(path, name, instance.group(3)))
    return ports, cells


def connections(path, name, text):
    pins = {}
    tokens = CONNECTION.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise NetlistError(f"{path}: {name}: cannot parse its connections")
        position += 1

    while position < len(tokens):
        expect(".")
        pin = tokens[position]
        position += 1
        expect("(")
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                if tokens[position] != ",":
                    nets.append(tokens[position].lstrip("\\"))
                position += 1
            position += 1
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        elif tokens[position] != ")":
            pins[pin] = tokens[position].lstrip("\\")
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return pins


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell:
            expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Design:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port, None)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise NetlistError(f"{path}: {name}: no LEF for {master}")
            for pin, net in pins.items():
                if pin not in directions[master]:
                    raise NetlistError(f"{path}: {name}: {master} has no pin {pin}")
                if directions[master][pin] == "output" and net:
                    self.driver[net] = ("cell", name, pin)

    def is_start(self, name):
        master = self.cells[name][0]
        return not master.startswith("sg13g2_") or bool(START.match(master))

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "output" and net}

    def start_key(self, net):
        if net not in self.driver:
            raise NetlistError(f"{self.path}: net {net} has no driver")
        kind, name, pin = self.driver[net]
        if kind == "port":
            return ("port", name, "")
        if self.is_start(name):
            return ("block" if not self.cells[name][0].startswith("sg13g2_") else "register", name, pin)
        return None

    def cone(self, nets):
        cells, visited, starts = [], set(), {}
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            key = self.start_key(net)
            if key:
                starts[net] = key
                continue
            name = self.driver[net][1]
            cells.append(name)
            stack.extend(self.inputs(name).values())
        return sorted(cells), visited, starts

    def endpoints(self, functions, seed, density):
        values = {}

        def start_value(key):
            generator = random.Random(f"{seed}:{':'.join(key)}")
            value = generator.getrandbits(WIDTH)
            for _ in range(abs(density)):
                other = generator.getrandbits(WIDTH)
                value = value | other if density > 0 else value & other
            return value

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.start_key(current)
                if key:
                    values[current] = start_value(key)
                    stack.pop()
                    continue
                name = self.driver[current][1]
                inputs = self.inputs(name)
                missing = [input_net for input_net in inputs.values() if input_net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                master, pins = self.cells[name]
                state = {pin: values[input_net] for pin, input_net in inputs.items()}
                for pin, output_net in pins.items():
                    if self.directions[master][pin] == "output" and output_net:
                        values[output_net] = eval(functions[master][pin], {}, state) & MASK
                stack.pop()
            return values[net]

        ends = {}
        for name in self.cells:
            if self.is_start(name):
                for pin, net in self.inputs(name).items():
                    ends[f"{name}/{pin}"] = evaluate(net)
        for port, kind in self.ports.items():
            if kind == "output":
                ends[port] = evaluate(port)
        return ends


def rtl_name(instance):
    return instance.split("$")[0]


def listed(instance, registers):
    name = rtl_name(instance)
    return any(name == register or re.fullmatch(re.escape(register) + r"\[\d+\]", name) for register in registers)


def tcl(value):
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise NetlistError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    release = Design(arguments.release, directions)
    patched = Design(arguments.patched, directions)

    # the same registers, macros and ports on both sides
    release_starts = {name: release.cells[name][0] for name in release.cells if release.is_start(name)}
    patched_starts = {name: patched.cells[name][0] for name in patched.cells if patched.is_start(name)}
    if release_starts.keys() != patched_starts.keys():
        only = sorted(set(release_starts) ^ set(patched_starts))
        raise NetlistError(f"the syntheses differ in registers or macros: {' '.join(only[:10])}")
    if release.ports != patched.ports:
        raise NetlistError("the syntheses differ in their ports")

    registers = sorted(name for name in release_starts if listed(name, arguments.register))
    for name in registers:
        if not release_starts[name].startswith("sg13g2_") or "D" not in release.cells[name][1]:
            raise NetlistError(f"{name} is not a register with a D pin")
    missing = [register for register in arguments.register
               if not any(rtl_name(name) == register or rtl_name(name).startswith(register + "[") for name in registers)]
    if missing:
        raise NetlistError(f"no register for {' '.join(missing)}")

    # random state, with half of the rounds biased to ones or zeros so that
    # saturation and address decodes are reached
    differing = set()
    for round_number in range(arguments.rounds):
        density = round_number % 5 - 2
        seed = f"round{round_number}"
        old = release.endpoints(functions, seed, density)
        new = patched.endpoints(functions, seed, density)
        if old.keys() != new.keys():
            raise NetlistError("the syntheses differ in their endpoints")
        differing |= {end for end in old if old[end] != new[end]}
    outside = sorted(end for end in differing if "/" not in end or not listed(end.split("/")[0], arguments.register)
                     or not end.endswith("/D"))
    if outside:
        raise NetlistError(f"the patch changes {len(outside)} endpoints that the list leaves out: {' '.join(outside[:8])}")
    seen = sum(1 for name in registers if f"{name}/D" in differing)
    print(f"cones: {len(registers)} registers listed, {seen} differ in simulation, no other endpoint differs")

    release_cells, release_nets, release_start_nets = release.cone(release.cells[name][1]["D"] for name in registers)
    patched_cells, patched_nets, patched_start_nets = patched.cone(patched.cells[name][1]["D"] for name in registers)
    print(f"cones: release 1.2 {len(release_cells)} cells on {len(release_nets)} nets, "
          f"patched {len(patched_cells)} cells on {len(patched_nets)} nets, "
          f"{len(set(patched_start_nets.values()))} start points")

    # the patched cells in order from the start points, so that the stage can
    # match each against release 1.2's cells once its inputs are known
    ordered, placed = [], set()
    members = set(patched_cells)
    for root in patched_cells:
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if name in placed:
                continue
            if expanded:
                placed.add(name)
                ordered.append(name)
                continue
            stack.append((name, True))
            for net in sorted(patched.inputs(name).values()):
                kind, driver, _ = patched.driver[net]
                if kind == "cell" and driver in members and driver not in placed:
                    stack.append((driver, False))
    patched_cells = ordered

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/eco/cones.py from {arguments.release} and {arguments.patched}\n")
        out.write("set eco_registers [dict create]\n")
        for name in registers:
            out.write(f"dict set eco_registers {tcl(name)} {release_starts[name]}\n")
        out.write("set release_cells [dict create]\n")
        for name in release_cells:
            out.write(f"dict set release_cells {tcl(name)} {release.cells[name][0]}\n")
        out.write("set release_logic [dict create]\n")
        for name, (master, _) in sorted(release.cells.items()):
            if not release.is_start(name):
                out.write(f"dict set release_logic {tcl(name)} {master}\n")
        out.write("set release_starts [list]\n")
        for kind, name, pin in sorted(set(release_start_nets.values())):
            out.write(f"lappend release_starts [list {kind} {tcl(name)} {tcl(pin) if pin else '{}'}]\n")
        out.write("set patched_starts [dict create]\n")
        for net, (kind, name, pin) in sorted(patched_start_nets.items()):
            out.write(f"dict set patched_starts {tcl(net)} [list {kind} {tcl(name)} {tcl(pin) if pin else '{}'}]\n")
        out.write("set patched_cells [list]\n")
        for name in patched_cells:
            master, pins = patched.cells[name]
            pairs = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(pins.items()) if net)
            out.write(f"lappend patched_cells [list {tcl(name)} {master} [list {pairs}]]\n")
        out.write("set patched_inputs [dict create]\n")
        for name in registers:
            out.write(f"dict set patched_inputs {tcl(name)} {tcl(patched.cells[name][1]['D'])}\n")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)
