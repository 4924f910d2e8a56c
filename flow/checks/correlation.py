#!/usr/bin/env python3
"""The router's setup and hold slack against sign-off's, endpoint by endpoint and by timing class.

usage: correlation.py --level partition|top --setup SLOW_STA_TSV --hold FAST_STA_TSV
                      [--bound NS] [--table RST] ROUTER_TSV

A difference is the router's slack less sign-off's, so a positive one is
slack that the router sees and sign-off does not. Endpoints are classed by
sign-off's path. Exits 1 when the level's or a class's worst endpoint by
sign-off differs by more than the bound, and 2 on an input that is missing
or cannot be read, or without setup or hold slack to compare.
"""

import argparse
import sys

from timing_classes import CLASSES, Point, classify


class Unreadable(Exception):
    pass


CHECKS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}
LEFT_OUT = {"recovery", "removal"}


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def pin_name(text):
    return text.replace("\\", "")


def read_router(path):
    slacks = {"setup": {}, "hold": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in slacks:
            raise Unreadable(f"{path}:{number}: unparsed line")
        try:
            slacks[fields[0]][pin_name(fields[1])] = float(fields[2])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack")
    for check, found in slacks.items():
        if not found:
            raise Unreadable(f"{path}: no {check} slack")
    return slacks


def read_signoff(path, check):
    side, kinds = CHECKS[check]
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Unreadable(f"{path}:{number}: unparsed slack line")
        kind = fields[2]
        if kind not in CHECKS["setup"][1] | CHECKS["hold"][1] | LEFT_OUT and "gating" not in kind:
            raise Unreadable(f"{path}:{number}: unknown check {kind}")
        if fields[1] != side or kind not in kinds:
            continue
        try:
            slacks[pin_name(fields[5])] = (float(fields[4]), pin_name(fields[6]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack")
    if not slacks:
        raise Unreadable(f"{path}: no {check} slack")
    return slacks


class Endpoint:
    def __init__(self, check, name, start, router, signoff, timing_class):
        self.check = check
        self.name = name
        self.start = start
        self.router = router
        self.signoff = signoff
        self.difference = router - signoff
        self.timing_class = timing_class


def match(check, router, signoff, level):
    endpoints = []
    for name, (slack, start) in signoff.items():
        if name in router:
            timing_class = classify(check, Point(start, level), Point(name, level))
            endpoints.append(Endpoint(check, name, start, router[name], slack, timing_class))
    return endpoints


def row(label, check, members, bound):
    worst = min(members, key=lambda endpoint: endpoint.signoff)
    largest = max(members, key=lambda endpoint: abs(endpoint.difference))
    over = sum(1 for endpoint in members if abs(endpoint.difference) > bound)
    return {"label": label, "check": check, "count": len(members), "worst": worst, "largest": largest, "over": over,
            "fails": abs(worst.difference) > bound}


def rst_table(rows):
    header = ["class", "check", "endpoints", "sign-off", "router", "difference", "largest", "over bound", "worst endpoint"]
    cells = [[item["label"], item["check"], str(item["count"]), f"{item['worst'].signoff:+.3f}", f"{item['worst'].router:+.3f}",
              f"{item['worst'].difference:+.3f}", f"{item['largest'].difference:+.3f}", str(item["over"]), item["worst"].name]
             for item in rows]
    widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("router")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--bound", type=float, default=0.010)
    parser.add_argument("--table")
    options = parser.parse_args()

    try:
        router = read_router(options.router)
        rows = []
        for check, path in (("setup", options.setup), ("hold", options.hold)):
            signoff = read_signoff(path, check)
            endpoints = match(check, router[check], signoff, options.level)
            if not endpoints:
                raise Unreadable(f"{options.router}: no {check} endpoint in common with {path}")
            untimed = len(signoff) - len(endpoints)
            print(f"{options.level} {check}: {len(endpoints)} endpoints matched, {untimed} of sign-off's not timed by the router")
            rows.append(row("level", check, endpoints, options.bound))
            for key, _ in CLASSES:
                members = [endpoint for endpoint in endpoints if endpoint.timing_class == key]
                if members:
                    rows.append(row(key, check, members, options.bound))
    except Unreadable as error:
        print(f"correlation: cannot compare: {error}", file=sys.stderr)
        return 2

    print(f"  {'class':<16} {'check':<5} {'count':>6} {'sign-off':>8} {'router':>8} {'difference':>10} {'largest':>8} {'over':>5}  worst endpoint <- startpoint; largest at")
    for item in rows:
        worst = item["worst"]
        print(f"  {item['label']:<16} {item['check']:<5} {item['count']:>6} {worst.signoff:>+8.3f} {worst.router:>+8.3f} "
              f"{worst.difference:>+10.3f} {item['largest'].difference:>+8.3f} {item['over']:>5}  "
              f"{worst.name} <- {worst.start}; {item['largest'].name}")
    if options.table:
        with open(options.table, "w") as handle:
            handle.write(rst_table(rows))

    failing = [item for item in rows if item["fails"]]
    print(f"correlation: {options.level}, {len(failing)} of {len(rows)} worst endpoints differ by more than {options.bound:.3f} ns"
          + (f", largest {max(abs(item['worst'].difference) for item in failing):.3f} ns" if failing else ""))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
