#!/usr/bin/env python3
"""Cells, registers and area of a flat netlist by unit (the first two levels of each instance name)."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MACRO = re.compile(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", re.M | re.S)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            for name, width, height in MACRO.findall(handle.read()):
                sizes[name] = float(width) * float(height)
    return sizes


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) < 2:
        return "(top)"
    if len(parts) == 2 or not parts[1].startswith("u_"):
        return parts[0]
    return ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    with open(args.netlist) as handle:
        text = handle.read()
    cells = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    for master, name in INSTANCE.findall(text):
        if master == "module" or master not in sizes:
            continue
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += sizes[master]
        if master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf"):
            registers[unit] += 1
    if not cells:
        sys.exit("cell_counts: no cells found in " + args.netlist)
    print(f"{'unit':40s} {'cells':>8s} {'registers':>10s} {'area_um2':>12s}")
    for unit in sorted(cells):
        print(f"{unit:40s} {cells[unit]:8d} {registers[unit]:10d} {area[unit]:12.0f}")
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(area.values()):12.0f}")


if __name__ == "__main__":
    main()
