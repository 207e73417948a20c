#!/usr/bin/env python3
"""Check that the GDS holds every cell's layout"""

import argparse
import re
import sys

import klayout.db as db

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\(")


def netlist_cells(path, design):
    cells = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", design):
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds_cells: no cell {args.design} in {args.gds}")

    # Every cell placed in the top must have shapes of its own or below it
    placed = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        placed[cell.name] = cell
        if cell.is_ghost_cell():
            faults.append(f"{cell.name} is a reference without a layout")
        elif cell.bbox().empty():
            faults.append(f"{cell.name} is empty")

    # The netlist's cells and the macros must be among them
    wanted = netlist_cells(args.netlist, args.design) | set(args.macros)
    for name in sorted(wanted - set(placed)):
        faults.append(f"{name} of the netlist is not placed in the GDS")
    for name in args.macros:
        cell = placed.get(name)
        if cell is not None:
            drawn = [layer for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end()]
            box = cell.bbox()
            print(f"gds_cells: macro {name}, {len(drawn)} layers drawn, "
                  f"{box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um")

    for fault in faults[:10]:
        print(f"gds_cells: {fault}")
    print(f"gds_cells: {args.gds} {'PASS' if not faults else 'FAIL'}: {len(placed)} cells placed in {args.design}, "
          f"{len(wanted & set(placed))} of {len(wanted)} from the netlist and macros, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
