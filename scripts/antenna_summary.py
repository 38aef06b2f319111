#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_summary.py : gates over the antenna limit in a KLayout report
# ----------------------------------------------------------------------------

"""Summary of a report of the kit's antenna deck with diffusion credited by layer.

Usage: antenna_summary.py REPORT --top CELL [--limit 200] [--tolerance 220]

Each item of the report is one gate polygon over a rule's limit, and one
gate is listed once for each layer at which its cumulative ratio exceeds the
limit. The summary gives each gate once, at its worst cumulative ratio and
the layer that reached it. Gates over the tolerance fail the check; gates
over the limit and within the tolerance are listed and counted. A missing
or unreadable report, one written for another top cell, one with no rule
categories, and an item whose ratio cannot be read all fail.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

VALUE = re.compile(r"\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"polygon: \(([^)]*)\)")


def fail(top, message):
    print(f"antenna-strict {top}: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--tolerance", type=float, default=220.0)
    args = parser.parse_args()
    top = args.top

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(top, f"report unreadable: {error}")

    cell = root.findtext("top-cell")
    if cell != top:
        fail(top, f"report is for top cell {cell!r}")
    categories = root.find("categories")
    if categories is None or len(categories.findall("category")) == 0:
        fail(top, "report has no rule categories: the deck did not run")
    items = root.find("items")
    if items is None:
        fail(top, "report has no item list")

    gates = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values").findall("value")]
        shape = next((POLYGON.match(text) for text in values if POLYGON.match(text)), None)
        if shape is None:
            fail(top, f"item of {rule} has no polygon")
        points = [tuple(float(c) for c in point.split(",")) for point in shape.group(1).split(";")]
        x = min(point[0] for point in points)
        y = min(point[1] for point in points)
        ratios = {}
        for text in values:
            match = VALUE.match(text)
            if match:
                try:
                    ratios[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(top, f"item of {rule} at ({x}, {y}): unreadable value {text!r}")
        cumulative = {name: ratio for name, ratio in ratios.items() if name.startswith("sum_")}
        if not cumulative and not ratios:
            fail(top, f"item of {rule} at ({x}, {y}) carries no ratio")
        worst_name, worst = max((cumulative or ratios).items(), key=lambda entry: entry[1])
        key = (round(x, 1), round(y, 1))
        if key not in gates or worst > gates[key][0]:
            gates[key] = (worst, worst_name, rule)

    over = sorted(((ratio, key, name, rule) for key, (ratio, name, rule) in gates.items()), reverse=True)
    failing = [entry for entry in over if entry[0] > args.tolerance]
    for ratio, (x, y), name, rule in over:
        verdict = "FAIL" if ratio > args.tolerance else "over the limit, within the tolerance"
        print(f"antenna-strict {top}: gate polygon at ({x:.1f}, {y:.1f}) um: {name} {ratio:.1f} "
              f"({rule}): {verdict}")
    summary = (f"{len(over)} gate polygons over {args.limit:g}, {len(failing)} over {args.tolerance:g}"
               f" ({len(items.findall('item'))} report items)")
    if failing:
        print(f"antenna-strict {top}: FAIL: {summary}")
        sys.exit(1)
    print(f"antenna-strict {top}: PASS: {summary}")


if __name__ == "__main__":
    main()
