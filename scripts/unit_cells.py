#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_cells.py : cells of a flat netlist by unit
# ------------------------------------------------------------------------------
"""Counts the cells of a flat netlist under each top-level instance."""

import collections
import re
import sys

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
UNIT = re.compile(r"^\\?(\w+\[\d+\]\.)?([A-Za-z]\w*)")


def unit_of(name):
    match = UNIT.match(name)
    if not match or "." not in name:
        return "top"
    return (match.group(1) or "") + match.group(2)


def main(path):
    text = open(path).read()
    cells = collections.Counter()
    flops = collections.Counter()
    for master, name in CELL.findall(text):
        unit = unit_of(name)
        cells[unit] += 1
        if re.search(r"__s?e?df", master):
            flops[unit] += 1
    print(f"{'unit':32} {'cells':>8} {'flops':>8}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:32} {count:8d} {flops[unit]:8d}")
    print(f"{'total':32} {sum(cells.values()):8d} {sum(flops.values()):8d}")


if __name__ == "__main__":
    main(sys.argv[1])
