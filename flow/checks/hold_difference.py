#!/usr/bin/env python3
"""Hold slack of the router's sessions against sign-off's or flat timing's, endpoint by endpoint.

usage: hold_difference.py --signoff STA_TSV ROUTER_TSV...
       hold_difference.py --flat HOLD_RPT --ports PATTERN ROUTER_PORT_TSV...

A difference is the router's slack less the reference's, so a positive one is
hold that the router sees and the reference does not. Exits 2 on an input
that is missing or cannot be read, or when no endpoint matches.
"""

import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def pin_name(text):
    return text.replace("\\", "")


def read_router(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unreadable(f"{path}:{number}: unparsed line")
        try:
            slacks[pin_name(fields[0])] = (float(fields[1]), pin_name(fields[2]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack")
    if not slacks:
        raise Unreadable(f"{path}: no endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "output hold"):
            continue
        if len(fields) != 7:
            raise Unreadable(f"{path}:{number}: unparsed slack line")
        slacks[pin_name(fields[5])] = (float(fields[4]), pin_name(fields[6]))
    if not slacks:
        raise Unreadable(f"{path}: no hold slack")
    return slacks


def read_flat(path, pattern):
    slacks = {}
    start = None
    for line in read_lines(path):
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = pin_name(match.group(1))
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start is not None:
            if fnmatch.fnmatchcase(start, pattern):
                slack = float(match.group(1))
                slacks[start] = min(slack, slacks.get(start, slack))
            start = None
    if not slacks:
        raise Unreadable(f"{path}: no path from {pattern}")
    return slacks


def summary(label, pairs, windows):
    print(f"{label}: {len(pairs)} endpoints matched")
    print(f"  {'reference slack under':<22} {'endpoints':>9} {'largest':>8} {'99%':>8} {'median':>8}  endpoint of the largest")
    for window in windows:
        chosen = sorted(((router - reference, reference, name) for name, router, reference in pairs if reference < window),
                        reverse=True)
        if not chosen:
            print(f"  {window:<22.2f} {0:>9}")
            continue
        largest, reference, name = chosen[0]
        high = chosen[len(chosen) // 100][0]
        median = chosen[len(chosen) // 2][0]
        print(f"  {window:<22.2f} {len(chosen):>9} {largest:>+8.3f} {high:>+8.3f} {median:>+8.3f}  {name} ({reference:+.3f} ns)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("router", nargs="+")
    parser.add_argument("--signoff")
    parser.add_argument("--flat")
    parser.add_argument("--ports", default="*")
    parser.add_argument("--windows", default="0.15,0.2,0.3,inf")
    options = parser.parse_args()
    if bool(options.signoff) == bool(options.flat):
        parser.error("give either --signoff or --flat")
    windows = [float(value) for value in options.windows.split(",")]

    try:
        if options.signoff:
            reference = read_signoff(options.signoff)
        else:
            reference = read_flat(options.flat, options.ports)
        for path in options.router:
            router = read_router(path)
            if options.signoff:
                pairs = [(name, router[name][0], slack) for name, (slack, _) in reference.items() if name in router]
            else:
                pairs = [(name, router[name][0], slack) for name, slack in reference.items() if name in router]
            if not pairs:
                raise Unreadable(f"{path}: no endpoint in common with the reference")
            missing = len(reference) - len(pairs)
            summary(f"{path}, {missing} of the reference's endpoints not timed", pairs, windows)
            if options.flat:
                print(f"  {'port':<22} {'router':>7} {'flat':>7} {'difference':>10}  (the least flat slack and the largest differences)")
                shown = sorted(pairs, key=lambda pair: pair[2])[:4] + sorted(pairs, key=lambda pair: pair[2] - pair[1])[:8]
                for name, router_slack, flat_slack in dict.fromkeys(shown):
                    print(f"  {name:<22} {router_slack:+7.3f} {flat_slack:+7.3f} {router_slack - flat_slack:+10.3f}")
    except Unreadable as error:
        print(f"hold difference: cannot compare: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
