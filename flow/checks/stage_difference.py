#!/usr/bin/env python3
"""Slack that a level's endpoints lose between a repair stage and the routed
layout, by timing class, from the endpoint lists that the stages write.

usage: stage_difference.py --level partition|top --check setup|hold --near NS STAGE_TSV FINAL_TSV

A loss is the stage's slack less the final one, so a positive loss is slack
that the stage saw and the routed layout does not have. Only endpoints whose
stage slack is under NEAR count towards the largest loss, since a margin only
matters where repair stops. Exits 2 on an input that is missing or cannot be
read, or when no endpoint matches.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_classes  # noqa: E402


class Unreadable(Exception):
    pass


def read_slacks(path, check):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise Unreadable(f"{path}:{number}: unparsed line")
        if fields[0] != check:
            continue
        try:
            slacks[fields[1]] = (float(fields[2]), fields[3])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack")
    if not slacks:
        raise Unreadable(f"{path}: no {check} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--near", type=float, required=True)
    parser.add_argument("stage")
    parser.add_argument("final")
    args = parser.parse_args()
    try:
        stage = read_slacks(args.stage, args.check)
        final = read_slacks(args.final, args.check)
    except Unreadable as error:
        print(f"stage difference: {error}", file=sys.stderr)
        return 2
    common = [end for end in final if end in stage]
    if not common:
        print("stage difference: no endpoint in common", file=sys.stderr)
        return 2

    classes = {}
    for end in common:
        slack, start = final[end]
        kind = timing_classes.classify(args.check, timing_classes.Point(start, args.level),
                                       timing_classes.Point(end, args.level))
        classes.setdefault(kind, []).append((stage[end][0], slack, end))

    print(f"{args.level} {args.check}: {len(common)} endpoints in both lists, losses among stage slacks under {args.near:.3f} ns")
    print(f"  {'class':16} {'count':>6} {'stage':>8} {'final':>8} {'largest loss':>13}  at")
    overall = None
    for kind, _ in timing_classes.CLASSES:
        if kind not in classes:
            continue
        rows = classes[kind]
        near = [row for row in rows if row[0] < args.near]
        loss = max(near, key=lambda row: row[0] - row[1]) if near else None
        if loss and (overall is None or loss[0] - loss[1] > overall[0] - overall[1]):
            overall = loss
        print(f"  {kind:16} {len(rows):6d} {min(row[0] for row in rows):+8.3f} {min(row[1] for row in rows):+8.3f} "
              + (f"{loss[0] - loss[1]:+13.3f}  {loss[2]}" if loss else f"{'-':>13}"))
    if overall:
        print(f"stage difference: largest loss {overall[0] - overall[1]:+.3f} ns at {overall[2]}")
    else:
        print(f"stage difference: no endpoint under {args.near:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
