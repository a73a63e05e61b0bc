#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_gds.py : hand-off GDS holds every cell's layout
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import klayout.db as kdb

INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s*\((?=\s*(?:\.|\)|$))", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def netlist_masters(path):
    masters = set()
    for match in INSTANCE.finditer(path.read_text()):
        if match.group(1) not in KEYWORDS:
            masters.add(match.group(1))
    return masters


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# Shapes of a cell and of everything placed below it, arrays counted in full
def all_shapes(layout, cell, known):
    index = cell.cell_index()
    if index not in known:
        total = own_shapes(layout, cell)
        for instance in cell.each_inst():
            total += instance.size() * all_shapes(layout, layout.cell(instance.cell_index), known)
        known[index] = total
    return known[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.gds, arguments.netlist):
        if not path.is_file():
            print(f"FAIL {path} is missing")
            return 1

    layout = kdb.Layout()
    layout.read(str(arguments.gds))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"file          {arguments.gds.name}")
    print(f"top cells     {', '.join(tops)}")
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, only {arguments.top} expected")

    # A structure that is referenced but never defined, or defined empty, is
    # what a GDS of references alone holds
    top = layout.cell(arguments.top)
    cells = [layout.cell(index) for index in top.called_cells()] if top else []
    ghosts = sorted(cell.name for cell in cells if cell.is_ghost_cell())
    empty = sorted(cell.name for cell in cells
                   if not cell.is_ghost_cell() and own_shapes(layout, cell) == 0 and cell.child_cells() == 0)
    print(f"cells below   {len(cells)}")
    print(f"undefined     {len(ghosts)}")
    print(f"empty         {len(empty)}")
    if ghosts:
        failures.append(f"{len(ghosts)} cells referenced but not defined, such as {', '.join(ghosts[:5])}")
    if empty:
        failures.append(f"{len(empty)} cells without shapes, such as {', '.join(empty[:5])}")

    masters = netlist_masters(arguments.netlist)
    names = {cell.name for cell in cells}
    missing = sorted(masters - names)
    print(f"netlist cells {len(masters)} masters, {len(masters) - len(missing)} in the GDS")
    if not masters:
        failures.append(f"no cell instances found in {arguments.netlist.name}")
    if missing:
        failures.append(f"{len(missing)} masters of the netlist not in the GDS, such as {', '.join(missing[:5])}")

    known = {}
    for name in arguments.macro:
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in top.called_cells():
            failures.append(f"macro {name} is not placed in {arguments.top}")
            continue
        print(f"macro         {name}: {all_shapes(layout, cell, known):,} shapes")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
