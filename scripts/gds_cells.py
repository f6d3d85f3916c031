#!/usr/bin/env python3
"""Checks that a hand-off GDS has the expected top cell and holds the layout of each named cell."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("cells", nargs="*", help="cells that must be placed under the top and hold shapes")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        if top is not None and cell.cell_index() not in set(top.called_cells()):
            faults.append(f"{name} is not placed under {args.top}")
        shapes = sum(layout.cell(index).shapes(layer).size()
                     for index in [cell.cell_index()] + list(cell.called_cells())
                     for layer in layout.layer_indexes())
        if not shapes:
            faults.append(f"{name} holds no shapes")
        else:
            print(f"gds_cells: {name}: {shapes} shapes in the cell and below it")
    for fault in faults:
        print(f"FAIL {fault}")
    box = top.dbbox() if top is not None else None
    print(f"gds_cells {args.gds}: top {args.top}" + (f", {box.width():.2f} x {box.height():.2f} um" if box else "")
          + f", {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
