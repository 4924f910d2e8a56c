#!/usr/bin/env python3
import argparse
import re
import sys

SHIFTS = (1, 6)

# the bench prints four decimals
TOLERANCE = 0.00005


def expected(scaling, shift):
    if scaling == "truncation":
        return -(1 - 2.0 ** -shift) / 2
    return 2.0 ** -(shift + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scaling", choices=("truncation", "rounding"))
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        print(f"FAIL {arguments.log}: {error.strerror}")
        return 1

    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE mean_error_s(\d+) (\S+)", line.strip())
        if match:
            shift = int(match.group(1))
            if shift in figures:
                print(f"FAIL {arguments.log}: mean_error_s{shift} printed twice")
                return 1
            try:
                figures[shift] = float(match.group(2))
            except ValueError:
                print(f"FAIL {arguments.log}: unreadable figure in '{line.strip()}'")
                return 1

    failed = False
    if "BENCH PASS" not in (line.strip() for line in lines):
        print(f"FAIL {arguments.log}: no BENCH PASS")
        failed = True
    for shift in SHIFTS:
        target = expected(arguments.scaling, shift)
        if shift not in figures:
            print(f"FAIL out_shift {shift}: no figure mean_error_s{shift}")
            failed = True
            continue
        verdict = "pass" if abs(figures[shift] - target) <= TOLERANCE else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} out_shift {shift}: mean error {figures[shift]:+.4f} LSB, {arguments.scaling} gives "
              f"{target:+.7f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
