#!/usr/bin/env python3
"""Spread between the flow's setup slack and sign-off's on sign-off's worst endpoints."""
import argparse
import os
import statistics
import sys


def signoff_slacks(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise SystemExit(f"correlation: {path} is missing")
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == "max":
                rows.append((float(words[4]), words[5]))
    if not rows:
        raise SystemExit(f"correlation: no setup slack rows in {path}")
    return sorted(rows)


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("ends", "compare"))
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--mode", default="hdr_on")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--flow", nargs="*", default=[], help="LABEL=FILE slack tables written by correlation.tcl")
    parser.add_argument("--spread", type=float, default=0.05, help="difference that needs a cause (ns)")
    args = parser.parse_args()

    worst = signoff_slacks(args.signoff, args.mode, args.corner)[:args.count]
    if args.command == "ends":
        for _, name in worst:
            print(name)
        return 0

    print(f"correlation: {len(worst)} worst setup endpoints of {args.mode} {args.corner}, flow less sign-off (ns)")
    print(f"{'extraction':<14} {'mean':>7} {'median':>7} {'min':>7} {'max':>7} {'over':>5}  largest")
    for entry in args.flow:
        label, path = entry.split("=", 1)
        flow = flow_slacks(path)
        missing = [name for _, name in worst if name not in flow]
        if missing:
            raise SystemExit(f"correlation: {path} lacks {len(missing)} endpoints, such as {missing[0]}")
        differences = sorted(((flow[name] - slack, name) for slack, name in worst), key=lambda row: -abs(row[0]))
        values = [row[0] for row in differences]
        over = sum(1 for value in values if abs(value) > args.spread)
        print(f"{label:<14} {statistics.mean(values):>+7.3f} {statistics.median(values):>+7.3f} {min(values):>+7.3f} "
              f"{max(values):>+7.3f} {over:>5}  {differences[0][0]:+.3f} {differences[0][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
