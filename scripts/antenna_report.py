#!/usr/bin/env python3
"""Antenna report summary"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def ratio_of(item):
    # Read the largest ratio that the deck attached to a marker
    ratios = []
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith(("polygon:", "box:", "edge:", "edge-pair:", "path:")):
            continue
        ratios += [float(number) for number in re.findall(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]
    return max(ratios) if ratios else None


def main():
    parser = argparse.ArgumentParser(description="Summarize an antenna report")
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, default=220.0)
    options = parser.parse_args()

    # Read the report, which must be complete
    try:
        root = ElementTree.parse(options.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL cannot read {options.report}: {error}")
        return 1
    categories = [category.findtext("name") for category in root.iter("category")]
    if not any(name and name.startswith("Ant.") for name in categories):
        print(f"antenna: FAIL no antenna rule in {options.report}")
        return 1
    print(f"antenna: {len(categories)} rules read from {options.report}")

    # Count the markers of each rule, and hold each ratio to the margin
    counts = Counter()
    failures = 0
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] += 1
        ratio = ratio_of(item)
        cell = (item.findtext("cell") or "").strip("'")
        if ratio is None:
            print(f"antenna: FAIL {rule} marker in {cell} without a ratio")
            failures += 1
        elif ratio > options.margin:
            print(f"antenna: FAIL {rule} ratio {ratio:.1f} over {options.margin:.0f} in {cell}")
            failures += 1
        else:
            print(f"antenna: listed {rule} ratio {ratio:.1f} in {cell}")
    for rule, count in sorted(counts.items()):
        print(f"antenna: {rule}: {count} markers")
    total = sum(counts.values())
    if failures:
        print(f"antenna: FAIL {failures} of {total} markers over the margin or unread")
        return 1
    print(f"antenna: PASS {total} markers, none over {options.margin:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
