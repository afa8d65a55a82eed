#!/usr/bin/env python3
"""Global-route overflow by layer and by part of the floorplan, from the router's log, its congestion report and the DEF."""
import argparse
import re
import sys
from collections import defaultdict

SRAM = re.compile(r"^\s*- (\S+) RM_IHPSG13_\S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
REGION = re.compile(r"^\s*- (\w+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", re.M)
ENTRY = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
LAYER_ROW = re.compile(r"^(Metal\d|TopMetal\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", re.M)
# Strip of an SRAM once turned, in um
STRIP_WIDTH = 118.78
STRIP_HEIGHT = 596.48
MOUTH_DEPTH = 30.0


def read_floorplan(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    regions = {}
    section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
    for name, x0, y0, x1, y1 in REGION.findall(section):
        regions[name] = [int(v) / units for v in (x0, y0, x1, y1)]
    strips = []
    for _, x, y, _ in SRAM.findall(text):
        x0, y0 = int(x) / units, int(y) / units
        strips.append((x0, y0, x0 + STRIP_WIDTH, y0 + STRIP_HEIGHT))
    return regions, strips


def channels(strips, middle):
    """Pin channels between the two strips of a pair, with the mouth that faces the middle band."""
    found = []
    tiers = defaultdict(list)
    for strip in strips:
        tiers[round(strip[1])].append(strip)
    for row in tiers.values():
        row.sort()
        for west, east in zip(row, row[1:]):
            if east[0] - west[2] < 30.0:
                continue
            mouth_y = west[1] if west[1] > middle else west[3]
            found.append((west[2], west[1], east[0], west[3], mouth_y))
    return found


def part_of(x, y, regions, strips, pin_channels):
    if y < regions["aon"][3]:
        return "always-on strip"
    for x0, y0, x1, y1, mouth in pin_channels:
        if x0 <= x <= x1 and abs(y - mouth) <= MOUTH_DEPTH:
            return "channel mouths"
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "pin channels"
    for x0, y0, x1, y1 in strips:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over SRAMs"
    return "open rows"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("def_file")
    args = parser.parse_args()

    log = open(args.log).read()
    tables = log.split("Final congestion report")
    if len(tables) < 2:
        sys.exit("congestion: no final congestion report in " + args.log)
    rows = LAYER_ROW.findall(tables[-1])
    if not rows:
        sys.exit("congestion: the final congestion report has no layer rows")
    print(f"{'layer':10s} {'usage':>8s} {'overflow':>10s}")
    total = 0
    for layer, _, _, usage, _, _, overflow in rows:
        print(f"{layer:10s} {usage:>7s}% {int(overflow):10d}")
        total += int(overflow)
    print(f"{'total':10s} {'':8s} {total:10d}")
    short = re.findall(r"(\d+) edges short of tracks", log)
    if short:
        print(f"gcell edges short of real tracks after the last round: {short[-1]}")

    regions, strips = read_floorplan(args.def_file)
    middle = (regions["hdr"][1] + regions["hdr"][3]) / 2
    pin_channels = channels(strips, middle)
    edges = defaultdict(int)
    overflow = defaultdict(int)
    for amount, x0, y0, x1, y1 in ENTRY.findall(open(args.report).read()):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        part = part_of(x, y, regions, strips, pin_channels)
        edges[part] += 1
        overflow[part] += int(amount)
    print()
    print(f"{'part of the floorplan':24s} {'edges':>8s} {'overflow':>10s}")
    for part in ("always-on strip", "channel mouths", "pin channels", "over SRAMs", "open rows"):
        print(f"{part:24s} {edges[part]:8d} {overflow[part]:10d}")
    print(f"({len(pin_channels)} pin channels; a mouth is the {MOUTH_DEPTH:.0f} um of channel on each side of its end)")


if __name__ == "__main__":
    main()
