#!/usr/bin/env python3
"""Read the hand-off GDS in KLayout and hold its top cell to the die and the SRAMs of the layout."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--macro", required=True, help="SRAM cell name")
    parser.add_argument("--macros", type=int, required=True, help="SRAM instances expected")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected only {args.top}")
        top = layout.cell(args.top)
    else:
        top = layout.top_cell()
    if top is None:
        print(f"read_gds: FAIL no cell {args.top}")
        return 1
    box = top.dbbox()
    macro = layout.cell(args.macro)
    instances = sum(1 for inst in top.each_inst() if macro is not None and inst.cell_index == macro.cell_index())
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
    print(f"read_gds: {args.gds}: top {top.name}, {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f},"
          f" {box.bottom:.2f}), {layout.cells()} cells, {layout.layers()} layers, {instances} {args.macro}")
    if abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.width() - args.width) > 0.01 \
            or abs(box.height() - args.height) > 0.01:
        failures.append(f"top cell spans {box}, the die is {args.width} x {args.height} um")
    if instances != args.macros:
        failures.append(f"{instances} instances of {args.macro}, expected {args.macros}")
    if empty:
        failures.append(f"{len(empty)} cells without shapes, such as {empty[:3]}")
    for failure in failures:
        print(f"read_gds: FAIL {failure}")
    print("read_gds: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
