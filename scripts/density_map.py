#!/usr/bin/env python3
"""Cell density of a placed DEF as a PNG: standard-cell area per bin, SRAMs in grey."""
import argparse
import re

from def_floorplan import read_sizes
from picture import ramp, write_png

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--boundary", type=float, action="append", default=[], help="y in um of a line to draw")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    columns = int(die[2] // args.bin) + 1
    rows = int(die[3] // args.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for _, master, x, y, orient in COMPONENT.findall(components):
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        if not master.startswith("sg13g2_"):
            for row in range(int(y0 // args.bin), min(rows, int((y0 + height) // args.bin) + 1)):
                for column in range(int(x0 // args.bin), min(columns, int((x0 + width) // args.bin) + 1)):
                    blocked[row][column] = True
            continue
        area[int((y0 + height / 2) // args.bin)][int((x0 + width / 2) // args.bin)] += width * height
    bin_area = args.bin * args.bin
    lines = {int(value // args.bin) for value in args.boundary}
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if row in lines:
                rgb = [255, 255, 255]
            elif blocked[row][column]:
                rgb = [110, 110, 110]
            else:
                rgb = ramp(area[row][column] / bin_area)
            line.extend(rgb)
        pixels.append(line)
    write_png(args.png, columns, rows, pixels)
    print(f"density_map: {columns} x {rows} bins of {args.bin} um written to {args.png}")
    report_regions(area, blocked, args.bin, die, args.boundary)


def report_regions(area, blocked, size, die, boundaries):
    """Cell density of the first floorplan's regions, scaled in x to this die, over their free bins."""
    scale = die[2] / 2880.0
    strip_top = boundaries[0] if boundaries else 75.6
    regions = {
        "always-on strip": [(0, 0, 2880, strip_top)],
        "array region": [(1885, strip_top, 2880, die[3]), (1290, strip_top, 1885, 687)],
        "middle band": [(0, 687, 1885, 1200)],
        "SRAM tiers and channels": [(0, 1200, 1885, die[3]), (0, strip_top, 1290, 687)],
    }
    print(f"{'region':26s} {'cell density':>12s}")
    for name, boxes in regions.items():
        used = free = 0.0
        for x0, y0, x1, y1 in boxes:
            for row in range(int(y0 // size), int(y1 // size)):
                for column in range(int(x0 * scale // size), int(x1 * scale // size)):
                    if row >= len(area) or column >= len(area[0]) or blocked[row][column]:
                        continue
                    used += area[row][column]
                    free += size * size
        print(f"{name:26s} {used / free if free else 0.0:12.2f}")


if __name__ == "__main__":
    main()
