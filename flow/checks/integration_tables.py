#!/usr/bin/env python3
"""Insertion delays, port budget slacks and power of the integration notes, from the sign-off runs of both grades.

Exits 2 when a report is missing or cut short, a line cannot be read, a group
has no figure, the port sessions disagree with sign-off, or the grades' runs
give different insertion delays on their one layout.
"""

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import memory_power  # noqa: E402
import power_grades  # noqa: E402

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"

# the session and sign-off run different builds of the timer, which agree
# to a few picoseconds on the input paths that both list
TOLERANCE = 0.005

# both grades time one layout on one extraction, so their clock arrivals
# agree to the reports' last digit
SAME_ARRIVAL = 0.0015


def grade_suffix(grade):
    return "" if grade == "136" else f"_{grade}"


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# sign-off's timing facts of one level, mode and corner

FACT_FIELDS = {"clock": (4, None), "sink": (4, 4), "slack": (7, 7), "worst": (3, 3), "reference": (4, 4), "nearest": (2, 2)}
OTHER_FACTS = {"call", "cell", "cell_arc", "derived", "diode", "end", "included", "loaded", "macro_pin", "no_view", "origin",
               "pad", "pin_latency", "port", "register", "sdc", "unannotated", "warning", "width"}


class Facts:
    def __init__(self, path):
        self.path = path
        self.periods = {}
        self.sinks = {}
        self.slacks = []
        lines = read_lines(path)
        if not lines or lines[-1] != "end":
            raise Unreadable(f"{path}: the report does not end with its end line")
        for index, line in enumerate(lines, 1):
            fields = line.split("\t")
            kind = fields[0]
            where = f"{path}:{index}"
            if kind in OTHER_FACTS:
                continue
            if kind not in FACT_FIELDS:
                raise Unreadable(f"{where}: unknown line '{line[:80]}'")
            least, most = FACT_FIELDS[kind]
            if len(fields) < least or (most and len(fields) > most):
                raise Unreadable(f"{where}: unparsed {kind} line '{line[:80]}'")
            if kind == "clock":
                self.periods[fields[1]] = number(fields[2], where)
            elif kind == "sink":
                self.sinks.setdefault(fields[1], []).append(number(fields[3], where))
            elif kind == "slack":
                side, role, is_port, slack, end, start = fields[1:]
                if is_port not in ("0", "1"):
                    raise Unreadable(f"{where}: unparsed slack line '{line[:80]}'")
                self.slacks.append((side, role, is_port == "1", number(slack, where), end, start))


def facts(signoff, level, corner):
    return Facts(Path(signoff) / level / "timing" / "func" / corner / "sta.tsv")


# the run's inputs must be the checkout's, or the tables belong to another tree

def check_inputs(signoff, level):
    path = Path(signoff) / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("verdict") is None or not isinstance(report.get("inputs"), dict):
        raise Unreadable(f"{path}: no verdict or inputs")
    for name, digest in report["inputs"].items():
        try:
            actual = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        except OSError:
            raise Unreadable(f"{path}: input {name} is missing")
        if actual != digest:
            raise Unreadable(f"{path}: {name} changed after the sign-off run")
    return report["verdict"]


# constraints as sign-off read them

DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?"
                   r"( -reference_pin \[get_pins \{[^}]*\}\])? \[get_ports \{([^}]*)\}\]$")
LOAD = re.compile(r"set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]$")


class Budgets:
    def __init__(self, path):
        self.delays = {}
        self.loads = {}
        for index, line in enumerate(read_lines(path), 1):
            where = f"{path}:{index}"
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    raise Unreadable(f"{where}: unparsed delay '{line[:80]}'")
                way, value, clock, side, _, _, ports = match.groups()
                for port in ports.split():
                    self.delays[(port, way, side)] = (clock, number(value, where))
            elif line.startswith("set_load"):
                match = LOAD.match(line)
                if not match:
                    raise Unreadable(f"{where}: unparsed load '{line[:80]}'")
                for port in match.group(2).split():
                    self.loads[port] = number(match.group(1), where)


# per-port sessions on sign-off's extraction

class Session:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        for index, line in enumerate(read_lines(path), 1):
            fields = line.split("\t")
            where = f"{path}:{index}"
            if fields[0] == "port" and len(fields) == 4 and fields[3] == "none":
                self.ports[fields[1]] = (fields[2], None, None, None)
            elif fields[0] == "port" and len(fields) == 6 and fields[2] in ("input", "output"):
                self.ports[fields[1]] = (fields[2], number(fields[3], where), fields[4], fields[5])
            else:
                raise Unreadable(f"{where}: unparsed line '{line[:80]}'")
        if not self.ports:
            raise Unreadable(f"{path}: no ports")


def port_slacks(session, signoff_facts, side, differences):
    """Worst slack of every port, sign-off's own wherever its report lists the path."""
    role = "output setup" if side == "max" else "output hold"
    outputs = {}
    starts = {}
    for entry_side, entry_role, is_port, slack, end, start in signoff_facts.slacks:
        if entry_side != side:
            continue
        if entry_role == role and is_port:
            outputs[end] = min(slack, outputs.get(end, slack))
        if start in session.ports:
            starts.setdefault(start, {})[end] = slack

    # a port's worst path can hide behind another start point at its
    # endpoint, and only there the session's figure is taken
    slacks = {}
    hidden = set()
    for port, (direction, slack, _, end) in session.ports.items():
        if direction == "output":
            if port in outputs:
                slacks[port] = outputs[port]
            continue
        listed = starts.get(port, {})
        if slack is None:
            if listed:
                raise Unreadable(f"{session.path}: no path from {port}, which sign-off times")
            continue
        if listed and slack > min(listed.values()) + TOLERANCE:
            raise Unreadable(f"{session.path}: {port} at {slack:.3f} ns, sign-off has {min(listed.values()):.3f} ns")
        if end in listed:
            # the table takes sign-off's figure; a path that the session
            # times otherwise is listed with the table
            if abs(listed[end] - slack) > TOLERANCE:
                differences.append((session.path, port, end, slack, listed[end]))
            slack = listed[end]
        else:
            hidden.add(port)
        slacks[port] = slack
    if not any(port in starts for port in slacks):
        raise Unreadable(f"{session.path}: no input path in common with sign-off")
    return slacks, hidden


# tables

def grid(header, rows, widths):
    def cells(row):
        wrapped = [textwrap.wrap(text, width) or [""] for text, width in zip(row, widths)]
        height = max(len(lines) for lines in wrapped)
        return ["| " + " | ".join((lines[i] if i < len(lines) else "").ljust(width)
                                  for lines, width in zip(wrapped, widths)) + " |" for i in range(height)]

    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule] + cells(header) + [rule.replace("-", "=")]
    for row in rows:
        lines += cells(row) + [rule]
    return lines


def ns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") + (".0" if float(value).is_integer() else "")


def signed(value):
    return f"{value:+.3f}"


def delay_table(signoff, grades):
    rows = [("``clk_core``, the top's {} registers", "rx_core", "clk_core"),
            ("``clk_fabric``, {} registers", "rx_core", "clk_fabric"),
            ("partition pin to its {} registers", "subarray", "clk_core")]
    table = []
    for label, level, clock in rows:
        cells = {}
        counts = set()
        periods = []
        for grade in grades:
            period = None
            for corner in CORNERS:
                found = facts(signoff, level + grade_suffix(grade), corner)
                sinks = found.sinks.get(clock)
                if not sinks:
                    raise Unreadable(f"{found.path}: no registers of {clock}")
                if clock not in found.periods:
                    raise Unreadable(f"{found.path}: no period of {clock}")
                period = found.periods[clock]
                counts.add(len(sinks))
                figures = (sum(sinks) / len(sinks), min(sinks), max(sinks))
                if corner in cells and max(abs(a - b) for a, b in zip(figures, cells[corner])) > SAME_ARRIVAL:
                    raise Unreadable(f"{level} {clock} at {corner}: insertion delays differ between the grades' runs")
                cells.setdefault(corner, figures)
            periods.append(f"{ns(period)} ns")
        if len(counts) != 1:
            raise Unreadable(f"{level} {clock}: {sorted(counts)} registers at the three corners")
        table.append([label.format(f"{counts.pop():,}"), " / ".join(periods)]
                     + [f"{mean:.3f} ({least:.3f}, {most:.3f})" for mean, least, most in (cells[corner] for corner in CORNERS)])
    header = ["clock, sinks", "period at " + " / ".join(f"{grade}" for grade in grades) + " MHz", "slow (ns)", "typical (ns)", "fast (ns)"]
    return grid(header, table, [22, 17, 21, 21, 21])


def scan_chains(ports):
    chains = sorted(int(match.group(1)) for port in ports for match in [re.fullmatch(r"scan_in\[(\d+)\]", port)] if match)
    if not chains or chains != list(range(len(chains))):
        raise Unreadable("the top's scan_in ports are not numbered from 0")
    return len(chains) - 1


# port patterns take * and ? only, so that bus brackets stay literal
def members(patterns, ports):
    expression = re.compile("|".join(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") for pattern in patterns))
    return [port for port in ports if expression.fullmatch(port)]


def budget_cell(budgets, ports, key):
    values = set()
    for port in ports:
        if key == "load":
            if port in budgets.loads:
                values.add(budgets.loads[port])
        else:
            entry = budgets.delays.get((port, key, "max"))
            if entry:
                values.add(entry)
    if len(values) > 1:
        raise Unreadable(f"{key} differs within {' '.join(ports[:3])}: {sorted(values)}")
    return values.pop() if values else None


def port_table(signoff, sessions, suffix=""):
    top_ports = Session(Path(sessions) / f"rx_core_{SETUP_CORNER}.tsv").ports
    fabric = scan_chains(top_ports)
    core_scan = ["scan_en", "scan_mode"] + [f"scan_{way}[{chain}]" for chain in range(fabric) for way in ("in", "out")]
    ahb_inputs = ["ahb_hsel", "ahb_haddr[*]", "ahb_htrans[*]", "ahb_hwrite", "ahb_hsize[*]", "ahb_hburst[*]",
                  "ahb_hprot[*]", "ahb_hwdata[*]", "ahb_hready"]
    groups = [
        ("``fe*_valid``, ``fe*_first``, ``fe*_data``", ["fe?_valid", "fe?_first", "fe?_data[*]"],
         ["fe_valid", "fe_first", "fe_data[*]"]),
        ("``dm_block_strobe``, ``dm_code_phase``", ["dm_block_strobe", "dm_code_phase[*]"], None),
        ("``dm_valid``, ``dm_data``", ["dm_valid", "dm_data[*]"], None),
        ("AHB-Lite inputs", ahb_inputs, None),
        ("``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[*]"], None),
        (f"``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` 0 to {fabric - 1}", core_scan,
         ["scan_en", "scan_mode", "scan_in[*]", "scan_out[*]"]),
        (f"``scan_in``, ``scan_out`` {fabric}", [f"scan_in[{fabric}]", f"scan_out[{fabric}]"], None),
    ]

    # worst slack of every port, setup at the slow corner and hold at the fast one
    slacks = {}
    budgets = {}
    differences = []
    for level in ("rx_core", "subarray"):
        budgets[level] = Budgets(Path(signoff) / (level + suffix) / "timing" / "func" / SETUP_CORNER / "effective.sdc")
        for corner, side in ((SETUP_CORNER, "max"), (HOLD_CORNER, "min")):
            session = Session(Path(sessions) / f"{level}_{corner}.tsv")
            found, hidden = port_slacks(session, facts(signoff, level + suffix, corner), side, differences)
            slacks[(level, side)] = (found, list(session.ports), hidden)

    table = []
    for label, top_patterns, partition_patterns in groups:
        row = [label]
        ports = members(top_patterns, slacks[("rx_core", "max")][1])
        if not ports:
            raise Unreadable(f"no top port matches {label}")
        clock_input = budget_cell(budgets["rx_core"], ports, "input")
        clock_output = budget_cell(budgets["rx_core"], ports, "output")
        clocks = {entry[0] for entry in (clock_input, clock_output) if entry}
        if not clocks:
            raise Unreadable(f"{label}: no delay in the constraints")
        if len(clocks) != 1:
            raise Unreadable(f"{label}: ports on {sorted(clocks)}")
        load = budget_cell(budgets["rx_core"], ports, "load")
        row += [f"``{clocks.pop()}``",
                f"{ns(clock_input[1])} ns" if clock_input else "",
                f"{ns(clock_output[1])} ns" if clock_output else "",
                f"{load:g} fF" if load and clock_output else ""]
        for side in ("max", "min"):
            cells = []
            for level, patterns in (("rx_core", top_patterns), ("subarray", partition_patterns)):
                if patterns is None:
                    continue
                found, names, hidden = slacks[(level, side)]
                timed = sorted((found[port], port) for port in members(patterns, names) if port in found)
                if not timed:
                    raise Unreadable(f"{level}: no {side} slack for {label}")
                slack, port = timed[0]
                source = "session" if port in hidden else "sign-off"
                print(f"integration tables: {level}{suffix} {side} {label}: {slack:+.3f} ns at {port} ({source})")
                cells.append(signed(slack))
            row.append(" / ".join(cells))
        table.append(row)
    header = ["ports", "clock", "input max", "output max", "load", "setup", "hold"]
    lines = grid(header, table, [36, 14, 9, 10, 5, 15, 15])
    if differences:
        lines += ["", "Input paths that the router's timing engine, timing each port alone, finds more than",
                  f"{TOLERANCE * 1000:.0f} ps from sign-off's figure (the table gives sign-off's):", ""]
        for path, port, end, slack, theirs in differences:
            corner = Path(path).stem
            print(f"integration tables: {corner}: {port} to {end} at {slack:.3f} ns, sign-off has {theirs:.3f} ns")
            lines.append(f"- {corner}: ``{port}`` to ``{end}``, {signed(slack)} ns against {signed(theirs)} ns")
    return lines


def write(path, run, lines):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    head = f".. generated by flow/checks/integration_tables.py from the sign-off runs of {run} at both grades; do not edit"
    path.write_text("\n".join([head, ""] + lines) + "\n")


def power_lines(signoff, libs):
    try:
        table, _ = power_grades.power_table(Path(signoff).parent, libs)
    except memory_power.Unreadable as error:
        raise Unreadable(f"power: {error}")
    return table.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, LEVEL and LEVEL_160")
    parser.add_argument("--grade", action="append", required=True, metavar="GRADE:SESSIONS",
                        help="a grade in MHz and the folder of its port sessions, 136 first")
    parser.add_argument("--run", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--libs", default="build/tech/lib_typ.list")
    options = parser.parse_args()
    grades = [entry.split(":", 1) for entry in options.grade]
    try:
        if any(len(entry) != 2 for entry in grades):
            raise Unreadable(f"--grade takes GRADE:SESSIONS, not {options.grade}")
        for grade, _ in grades:
            for level in ("subarray", "rx_core"):
                verdict = check_inputs(options.signoff, level + grade_suffix(grade))
                if verdict != "PASS":
                    print(f"integration tables: {level} at {grade} MHz signed off as {verdict}")
        clocks = delay_table(options.signoff, [grade for grade, _ in grades])
        ports = []
        for grade, sessions in grades:
            ports += [f"At {grade} MHz:", ""] + port_table(options.signoff, sessions, grade_suffix(grade)) + [""]
        power = power_lines(options.signoff, options.libs)
    except Unreadable as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 2
    write(options.clocks, options.run, clocks)
    write(options.ports, options.run, ports[:-1])
    write(options.power, options.run, power)
    print(f"integration tables: {options.clocks}, {options.ports}, {options.power} from {options.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
