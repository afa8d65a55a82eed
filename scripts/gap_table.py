#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off run, grouped by unit and by the register that ends them."""
import argparse
import os
import re
import sys


def register_of(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 1 and parts[1].startswith("u_") else parts[0]


def read_setup(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) != 7:
                raise SystemExit(f"{path}:{number}: slack row not read: {line.strip()}")
            if words[1] == "max":
                rows.append((float(words[4]), words[5], words[6]))
    if not rows:
        raise SystemExit(f"{path}: no setup slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--mode", default="hdr_on")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--below", type=float, default=0.0, help="slack under which an endpoint counts (ns)")
    args = parser.parse_args()

    path = os.path.join(args.signoff, "timing", args.mode, args.corner, "sta.tsv")
    if not os.path.isfile(path):
        raise SystemExit(f"gap_table: {path} is missing")
    rows = read_setup(path)
    groups = {}
    for slack, end, start in rows:
        if slack >= args.below:
            continue
        key = (unit_of(end), register_of(end))
        group = groups.setdefault(key, [0, slack, end, start])
        group[0] += 1
        if slack < group[1]:
            group[1:] = [slack, end, start]

    failing = sum(group[0] for group in groups.values())
    total = sum(slack for slack, _, _ in rows if slack < args.below)
    print(f"gap_table: {args.mode} {args.corner}, {len(rows)} setup endpoints, {failing} under {args.below:+.3f} ns, "
          f"total {total:.2f} ns")
    print(f"{'unit':<22} {'register':<64} {'ends':>5} {'worst':>8}  worst path starts at")
    for (unit, register), (count, slack, end, start) in sorted(groups.items(), key=lambda item: item[1][1]):
        short = register[len(unit) + 1:] if register.startswith(unit + ".") else register
        print(f"{unit:<22} {short:<64} {count:>5} {slack:>+8.3f}  {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
