#!/usr/bin/env python3
"""Failing setup endpoints of the partition, the top and flat timing, by timing class.

For a sign-off run each class also gets its least setup slack over every
timed endpoint, failing or not (column "least"); flat timing lists only the
endpoints at or under zero slack, so its column stays empty.

usage: timing_classes.py --period NS [--partition STA_TSV] [--top STA_TSV] [--flat ENDPOINTS_TSV] [--list OUT_TSV]

Exits 2 on an input that is missing, cannot be read or was timed at another
period.
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


PARTITION_INSTANCE = re.compile(r"g_partition\[\d+\]\.u_subarray")

CLASSES = [
    ("gating", "clock-gate enables"),
    ("demodulator", "demodulator ports"),
    ("front_end", "front-end stream"),
    ("partition_ports", "partition port budgets"),
    ("history_read", "history reads"),
    ("tracker_mac", "tracker multiply-accumulate"),
    ("tracker_read", "tracker read and shifter"),
    ("combiner", "combiner products and sums"),
    ("correlator", "correlator adders"),
    ("top_sum", "top alignment and final sum"),
    ("others", "others"),
]

# kinds of sign-off's slack rows; only the setup kinds are classed
SETUP_KINDS = {"setup", "output setup"}
OTHER_KINDS = {"hold", "output hold", "recovery", "removal"}


class Point:
    """One end of a path: a port, a partition's pin seen from the top, or a cell pin."""

    def __init__(self, name, level):
        name = name.replace("\\", "")
        self.name = name
        self.partition = None
        parts = name.split("/")
        if len(parts) >= 3:
            self.partition = parts[0]
            self.local = "/".join(parts[1:])
            self.kind = "pin"
        elif len(parts) == 2 and PARTITION_INSTANCE.fullmatch(parts[0]):
            self.partition = parts[0]
            self.local = parts[1]
            self.kind = "partition port"
        elif len(parts) == 1:
            self.local = name
            self.kind = "partition port" if level == "partition" else "top port"
        else:
            self.local = name
            self.kind = "pin"
        if level == "partition":
            self.partition = "partition"

    def starts(self, prefix):
        return self.kind == "pin" and self.local.startswith(prefix)


def classify(kind, start, end):
    if "gating" in kind or re.search(r"/GATE$", end.local):
        return "gating"

    if any(point.kind == "top port" and point.local.startswith("dm_") for point in (start, end)):
        return "demodulator"

    if start.kind == "top port" and re.match(r"fe\d+_", start.local):
        return "front_end"
    if start.kind == "partition port" and re.match(r"fe_(valid|first|data)", start.local):
        return "front_end"
    if end.starts("u_lane_input."):
        return "front_end"

    if "partition port" in (start.kind, end.kind) or start.partition != end.partition:
        return "partition_ports"

    if start.starts("u_history_memory.") and re.search(r"u_sram/B_DOUT", start.local):
        return "history_read"
    if end.starts("u_history_memory.") and ".captured_word" in end.local:
        return "history_read"

    if start.starts("u_eigen_tracker.u_mac.") and end.starts("u_eigen_tracker.u_mac."):
        return "tracker_mac"
    if end.starts("u_eigen_tracker."):
        return "tracker_read"

    if end.starts("u_combiner."):
        return "combiner"
    if end.starts("u_pilot_correlator."):
        return "correlator"
    if end.starts("u_subarray_align.") or end.starts("u_final_sum."):
        return "top_sum"
    return "others"


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def check_period(path, period, expected):
    if period is None:
        raise Unreadable(f"{path}: no clk_core period")
    if abs(period - expected) > 1e-4:
        raise Unreadable(f"{path}: clk_core timed at {period:g} ns, not {expected:g} ns")


def read_signoff(path, level, expected):
    period = None
    endpoints = 0
    failing = []
    timed = []
    unclassed = 0
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[:2] == ["sdc", "create_clock"] and "clk_core" in fields:
            try:
                period = float(fields[fields.index("-period") + 1])
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: unparsed clock line")
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Unreadable(f"{path}:{number}: unparsed slack line")
        kind = fields[2]
        try:
            slack = float(fields[4])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack")
        if fields[1] == "max" and (kind in SETUP_KINDS or "gating" in kind):
            endpoints += 1
            timed.append((kind, slack, fields[5], fields[6]))
            if slack < 0:
                failing.append((kind, slack, fields[5], fields[6]))
        elif kind in OTHER_KINDS or "gating" in kind:
            if kind == "recovery" and slack < 0:
                unclassed += 1
        else:
            raise Unreadable(f"{path}:{number}: unknown check {kind}")
    check_period(path, period, expected)
    if endpoints == 0:
        raise Unreadable(f"{path}: no setup slack")
    notes = [f"{endpoints} setup endpoints timed"]
    if unclassed:
        notes.append(f"{unclassed} failing recovery checks not classed")
    least = {}
    for name, slack, _, _ in classed(timed, level):
        least[name] = min(slack, least.get(name, slack))
    return classed(failing, level), notes, least


def read_flat(path, expected):
    lines = read_lines(path)
    if not lines:
        raise Unreadable(f"{path}: empty")
    fields = lines[0].split("\t")
    period = None
    if len(fields) == 3 and fields[:2] == ["period", "clk_core"]:
        try:
            period = float(fields[2])
        except ValueError:
            raise Unreadable(f"{path}:1: unparsed period")
    check_period(path, period, expected)
    failing = []
    total = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if total is not None:
            raise Unreadable(f"{path}:{number}: line after the end")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            total = int(fields[1])
            continue
        if fields[0] != "setup" or len(fields) != 4:
            raise Unreadable(f"{path}:{number}: unparsed line")
        try:
            slack = float(fields[1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack")
        if slack < 0:
            failing.append(("setup", slack, fields[2], fields[3]))
    if total is None:
        raise Unreadable(f"{path}: no end line, so the list may be cut short")
    if total != len(lines) - 2:
        raise Unreadable(f"{path}: end line counts {total} endpoints, the list holds {len(lines) - 2}")
    return classed(failing, "flat"), [f"{total} endpoints at or under zero slack listed"], {}


def classed(failing, level):
    rows = []
    for kind, slack, end, start in failing:
        name = classify(kind, Point(start, level), Point(end, level))
        rows.append((name, slack, end, start))
    return rows


def summary(label, path, rows, notes, least):
    worst = min((slack for _, slack, _, _ in rows), default=0.0)
    total = sum(slack for _, slack, _, _ in rows)
    print(f"{label}: {path}")
    print(f"  {len(rows)} failing endpoints, worst {worst:+.3f} ns, total {total:.3f} ns; {', '.join(notes)}")
    print(f"  {'class':<30} {'count':>6} {'worst':>8} {'total':>9} {'least':>8}  worst endpoint <- startpoint")
    for key, title in CLASSES:
        members = sorted((row for row in rows if row[0] == key), key=lambda row: row[1])
        low = f"{least[key]:+.3f}" if key in least else ""
        if not members:
            print(f"  {title:<30} {0:>6} {'':>8} {'':>9} {low:>8}")
            continue
        _, slack, end, start = members[0]
        total = sum(row[1] for row in members)
        print(f"  {title:<30} {len(members):>6} {slack:>+8.3f} {total:>9.3f} {low:>8}  {end} <- {start}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--partition")
    parser.add_argument("--top")
    parser.add_argument("--flat")
    parser.add_argument("--list")
    options = parser.parse_args()
    runs = [(level, path) for level, path in (("partition", options.partition), ("top", options.top), ("flat", options.flat)) if path]
    if not runs:
        parser.error("give at least one of --partition, --top and --flat")

    listed = []
    try:
        for level, path in runs:
            if level == "flat":
                rows, notes, least = read_flat(path, options.period)
            else:
                rows, notes, least = read_signoff(path, level, options.period)
            summary(level, path, rows, notes, least)
            listed += [(level, *row) for row in rows]
    except Unreadable as error:
        print(f"timing classes: cannot class: {error}", file=sys.stderr)
        return 2

    if options.list:
        with open(options.list, "w") as handle:
            for level, name, slack, end, start in sorted(listed, key=lambda row: (row[0], row[1], row[2])):
                handle.write(f"{level}\t{name}\t{slack:.3f}\t{end}\t{start}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
