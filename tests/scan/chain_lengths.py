#!/usr/bin/env python3
"""Traced length and inversion of every scan chain, one chain a line in hex.

usage: chain_lengths.py TOP OUTPUT NETLIST...
"""

import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Module:
    def __init__(self, name, text):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.alias = {}
        self.loads = {}
        self.instances = {}
        for direction, high, low, names in DECLARATION.findall(text):
            for item in names.split(","):
                item = item.strip()
                if high:
                    self.widths[item] = (int(high), int(low))
                if direction != "wire":
                    self.directions[item] = direction
        for left, right in ASSIGN.findall(text):
            self.join(left.strip(), right.strip())
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            name = name.strip()
            pins = {}
            for pin, connection in PIN.findall(body):
                bits = self.bits(connection)
                pins[pin] = bits
                for index, net in enumerate(bits):
                    self.loads.setdefault(self.root(net), []).append((name, pin, len(bits) - 1 - index))
            self.instances[name] = (cell, pins)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.root(left)
        right = self.root(right)
        if left != right:
            self.alias[right] = left

    def bits(self, connection):
        connection = connection.strip()
        if connection.startswith("{"):
            result = []
            for part in connection[1:-1].split(","):
                result.extend(self.bits(part))
            return result
        if connection in self.widths:
            high, low = self.widths[connection]
            step = -1 if high >= low else 1
            return [f"{connection}[{index}]" for index in range(high, low + step, step)]
        return [connection]

    def pin_net(self, instance, pin, index=0):
        bits = self.instances[instance][1][pin]
        return self.root(bits[len(bits) - 1 - index])


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


def trace(modules, module, chain):
    net = module.root(f"scan_in[{chain}]")
    outputs = {module.root(f"scan_out[{index}]"): index for index in range(module.widths["scan_out"][0] + 1)}
    length = 0
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"{module.name} chain {chain}: loop at {net}")
        seen.add(net)
        steps = []
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            for instance, pin, index in module.loads.get(current, []):
                cell = module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    steps.append(("flop", instance, index, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((module.pin_net(instance, "X"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((module.pin_net(instance, "Y"), 1 - parity))
                elif cell in modules and pin == "scan_in":
                    steps.append(("block", instance, index, parity))
            if current in outputs:
                steps.append(("out", current, outputs[current], parity))
        if len(steps) != 1:
            raise ValueError(f"{module.name} chain {chain}: {len(steps)} ways on from {net} after {length} flops")
        kind, instance, index, parity = steps[0]
        inverted ^= parity
        if kind == "out":
            if index != chain:
                raise ValueError(f"{module.name} chain {chain} ends at scan_out[{index}]")
            return length, inverted
        if kind == "flop":
            length += 1
            net = module.pin_net(instance, "Q")
        else:
            inner = modules[module.instances[instance][0]]
            inner_length, inner_inverted = trace(modules, inner, index)
            length += inner_length
            inverted ^= inner_inverted
            net = module.pin_net(instance, "scan_out", index)


def main():
    top, output = sys.argv[1:3]
    modules = read_modules(sys.argv[3:])
    module = modules[top]
    chains = module.widths["scan_in"][0] + 1
    try:
        results = [trace(modules, module, chain) for chain in range(chains)]
    except ValueError as error:
        sys.exit(f"chain_lengths: {error}")
    with open(output, "w") as handle:
        for length, inverted in results:
            handle.write(f"{length:x} {inverted:x}\n")
    lengths = " ".join(str(length) for length, inverted in results)
    print(f"{top}: {chains} chains of {lengths} flops, {sum(inverted for length, inverted in results)} inverting")


if __name__ == "__main__":
    main()
