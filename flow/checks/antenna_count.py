#!/usr/bin/env python3
"""Antenna markers of the stricter deck, by rule, with the largest ratio.

usage: antenna_count.py LEVEL REPORT.lyrdb

Exits 1 on any marker, and 2 when the report cannot be read.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

RATIO = re.compile(r"\[#(\w+)\] float: ([-0-9.eE+]+)")


def main():
    level, path = sys.argv[1], sys.argv[2]
    try:
        items = ElementTree.parse(path).getroot().find("items")
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: {level} report {path} unreadable: {error}")
        return 2
    if items is None:
        print(f"antenna: {level} report {path} has no item list")
        return 2
    rules = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        ratios = [float(value) for name, value in RATIO.findall(ElementTree.tostring(item, encoding="unicode"))
                  if name != "has_diode"]
        count, worst = rules.get(rule, (0, 0.0))
        rules[rule] = (count + 1, max([worst] + ratios))
    for rule, (count, worst) in sorted(rules.items()):
        print(f"antenna: {level} {rule} {count} markers, largest ratio {worst:.1f}")
    total = sum(count for count, _ in rules.values())
    print(f"antenna: {level} stricter deck, {total} markers")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
