#!/usr/bin/env python3
"""Compare the top timed through a partition's views with flat timing, pin by pin."""

import argparse
import csv
import sys

GROUPS = (
    ("fe in", ("fe_",)),
    ("ps out", ("ps_",)),
    ("pilot in", ("pilot_",)),
    ("cfg", ("cfg_",)),
    ("scan", ("scan_",)),
    ("reset", ("rst_n",)),
)


def group_of(pin):
    port = pin.rsplit("/", 1)[-1]
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"pin", "measure", "max_ns", "min_ns"}:
        sys.exit(f"view check: {path} has no pin table")
    return {row["pin"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--label", required=True)
    parser.add_argument("--table", help="differences of every pin, written as TSV")
    args = parser.parse_args()

    flat = read(args.flat)
    views = read(args.views)
    failures = []
    if set(flat) != set(views):
        failures.append(f"pins differ: {sorted(set(flat) ^ set(views))[:5]}")

    worst = {}
    rows = []
    timed = 0
    for pin in sorted(set(flat) & set(views)):
        group = group_of(pin)
        if group is None:
            failures.append(f"{pin} is in no boundary group")
            continue
        if flat[pin]["measure"] != views[pin]["measure"]:
            failures.append(f"{pin}: measured as {flat[pin]['measure']} and {views[pin]['measure']}")
            continue
        for column in ("max_ns", "min_ns"):
            measure = flat[pin]["measure"]
            check = {("slack", "max_ns"): "setup", ("slack", "min_ns"): "hold",
                     ("arrival", "max_ns"): "late", ("arrival", "min_ns"): "early"}[(measure, column)]
            a, b = flat[pin][column], views[pin][column]
            if (a == "none") != (b == "none"):
                failures.append(f"{pin} {check}: flat {a}, views {b}")
                continue
            if a == "none":
                continue
            try:
                difference = float(b) - float(a)
            except ValueError:
                failures.append(f"{pin} {check}: unreadable {a} or {b}")
                continue
            timed += 1
            rows.append((pin, check, a, b, f"{difference:+.4f}"))
            key = (group, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, pin)

    if timed == 0:
        failures.append("no pin was timed in both")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("pin\tcheck\tflat_ns\tviews_ns\tdifference_ns\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")

    overall = 0.0
    for (group, check), (difference, pin) in sorted(worst.items()):
        overall = max(overall, abs(difference))
        mark = "over" if abs(difference) > args.bound else "ok"
        print(f"view check: {args.label} {group:8s} {check:5s} worst {difference:+.4f} ns at {pin} ({mark})")
        if abs(difference) > args.bound:
            failures.append(f"{group} {check} differs by {difference:+.4f} ns at {pin}")
    print(f"view check: {args.label} {timed} figures compared, worst difference {overall:.4f} ns, bound {args.bound:.3f} ns")

    for failure in failures:
        print(f"view check: {args.label} FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
