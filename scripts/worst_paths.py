#!/usr/bin/env python3
"""Worst setup and hold endpoints of each mode and corner, and the worst slack on the pixel ports, from a
sign-off run's endpoint tables."""
import argparse
import glob
import json
import os
import sys

CORNERS = ("slow", "fast")
SHIFT_PERIOD_NS = 40.0


# The sign-off run's constraints take the pix_clk period from the design
# description.
def pix_period():
    clocks = json.load(open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json")))["clocks"]
    period = next((clock["period_ns"] for clock in clocks if clock["port"] == "pix_clk"), None)
    if period is None:
        raise SystemExit("no pix_clk period in design.json")
    return float(period)


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise SystemExit(f"{path}:{number}: slack row not read: {line.strip()}")
            try:
                rows.append((words[1], words[2], float(words[4]), words[5], words[6]))
            except ValueError:
                raise SystemExit(f"{path}:{number}: slack not a number: {line.strip()}")
    if not rows:
        raise SystemExit(f"{path}: no slack rows")
    return rows


def worst(rows, kind, test=lambda row: True):
    chosen = [row for row in rows if row[0] == kind and test(row)]
    return min(chosen, key=lambda row: row[2]) if chosen else None


def cell(row):
    return "none" if row is None else f"{row[2]:+.3f} {row[3]} ({row[1]}, from {row[4]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder, holding timing/MODE/CORNER/sta.tsv")
    args = parser.parse_args()

    folders = sorted(glob.glob(os.path.join(args.signoff, "timing", "*", "*")))
    tables = [folder for folder in folders if os.path.basename(folder).split("_")[0] in CORNERS]
    if not tables:
        raise SystemExit(f"worst_paths: no slow or fast corner under {args.signoff}/timing")
    print(f"worst_paths: pix_clk {pix_period():g} ns in hdr_on and hdr_off, {SHIFT_PERIOD_NS:g} ns in scan_shift")
    lines = []
    for folder in tables:
        path = os.path.join(folder, "sta.tsv")
        if not os.path.isfile(path):
            raise SystemExit(f"worst_paths: {path} is missing")
        rows = read_slacks(path)
        mode, corner = folder.split(os.sep)[-2:]
        for kind, name in (("max", "setup"), ("min", "hold")):
            lines.append((mode, corner, name, "worst endpoint", cell(worst(rows, kind))))
            lines.append((mode, corner, name, "pi_* start", cell(worst(rows, kind, lambda row: row[4].startswith("pi_")))))
            lines.append((mode, corner, name, "po_* end", cell(worst(rows, kind, lambda row: row[3].startswith("po_")))))
    widths = [max(len(line[index]) for line in lines + [("mode", "corner", "check", "paths", "slack (ns), endpoint")])
              for index in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:{width}}" for text, width in zip(("mode", "corner", "check", "paths", "slack (ns), endpoint"),
                                                            widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(f"{text:{width}}" for text, width in zip(line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
