#!/usr/bin/env python3
"""Power by unit and by register bank, from a per-instance power table.

usage: power_breakdown.py INSTANCES.tsv [--activity ACTIVITY.tcl] [--banks N]
       [--clock-mhz F] [--pair-share F]

INSTANCES.tsv has the columns instance, cell, internal_w, switching_w,
leakage_w and total_w. The activity file, when given, holds one line a pin
of the form  set "::so::activity(INSTANCE.PIN)" {TRANSITIONS_PER_S DUTY}.
"""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdfr|dfrbp|sdfrbp)")
INDEX = re.compile(r"\[\d+\]")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def unit_of(instance):
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree"
    if "." not in instance:
        return "repair and port buffers" if not instance.startswith(("FILLER", "TAP", "ANTENNA", "PHY")) else "fill and taps"
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0] == "u_aon" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def bank_of(instance):
    name = FLOP_SUFFIX.sub("", instance)
    return INDEX.sub("", name.replace("\\", ""))


def read_activity(path):
    clock = {}
    data = {}
    pattern = re.compile(r'set "::so::activity\((.*)\.(CLK|Q)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            rate = float(match.group(3))
            if match.group(2) == "CLK":
                clock[name] = rate
            else:
                data[name] = rate
    return clock, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--activity")
    parser.add_argument("--banks", type=int, default=30)
    parser.add_argument("--clock-mhz", type=float, default=1000.0 / 6.06)
    parser.add_argument("--pair-share", type=float)
    args = parser.parse_args()

    unit_power = collections.defaultdict(float)
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    unit_flop_power = collections.defaultdict(float)
    bank_power = collections.defaultdict(float)
    bank_flops = collections.Counter()
    bank_members = collections.defaultdict(list)
    kind_power = collections.defaultdict(float)
    total = 0.0
    rows = 0

    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_breakdown: unexpected header in {args.instances}")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: unparsed line: {line.strip()}")
            instance, cell = fields[0], fields[1]
            watts = float(fields[column])
            rows += 1
            total += watts
            unit = unit_of(instance)
            unit_power[unit] += watts
            unit_cells[unit] += 1
            if cell.startswith("RM_"):
                kind_power["SRAM macros"] += watts
            elif "slgcp" in cell or "lgcp" in cell:
                kind_power["clock gates"] += watts
            elif FLOP.match(cell):
                kind_power["flip-flops"] += watts
                unit_flops[unit] += 1
                unit_flop_power[unit] += watts
                bank = bank_of(instance)
                bank_power[bank] += watts
                bank_flops[bank] += 1
                bank_members[bank].append(instance)
            elif instance.startswith("clkbuf_"):
                kind_power["clock buffers"] += watts
            else:
                kind_power["other cells"] += watts
    if rows == 0:
        sys.exit("power_breakdown: no instances")

    clock, data = ({}, {})
    if args.activity:
        clock, data = read_activity(args.activity)
        if not clock:
            sys.exit(f"power_breakdown: no clock pin activity in {args.activity}")
    edges = 2.0 * args.clock_mhz * 1e6

    print(f"total {total * 1e3:.2f} mW, {rows} instances")
    print()
    print("by cell kind (mW)")
    for kind, watts in sorted(kind_power.items(), key=lambda item: -item[1]):
        print(f"  {kind:<28} {watts * 1e3:8.2f}")
    print()
    print(f"{'unit':<32} {'cells':>7} {'flops':>6} {'flops mW':>9} {'all mW':>8}")
    for unit, watts in sorted(unit_power.items(), key=lambda item: -item[1]):
        print(f"{unit:<32} {unit_cells[unit]:>7} {unit_flops[unit]:>6} {unit_flop_power[unit] * 1e3:>9.2f} {watts * 1e3:>8.2f}")
    print()
    heading = f"{'register bank':<62} {'flops':>5} {'mW':>6}"
    if clock:
        heading += f" {'clocked':>8} {'pair':>6} {'no pair':>7} {'Q/clk':>6}"
    print(heading)
    for bank, watts in sorted(bank_power.items(), key=lambda item: -item[1])[:args.banks]:
        line = f"{bank:<62} {bank_flops[bank]:>5} {watts * 1e3:>6.2f}"
        if clock:
            members = bank_members[bank]
            rates = [clock.get(member) for member in members]
            if None in rates:
                sys.exit(f"power_breakdown: no clock activity for a flop of {bank}")
            clocked = sum(rates) / len(rates) / edges
            q_rate = sum(data.get(member, 0.0) for member in members) / len(members) / (edges / 2.0)
            line += f" {clocked:>8.3f}"
            if args.pair_share is not None:
                line += f" {min(clocked, args.pair_share):>6.3f} {max(clocked - args.pair_share, 0.0):>7.3f}"
            else:
                line += f" {'':>6} {'':>7}"
            line += f" {q_rate:>6.3f}"
        print(line)


if __name__ == "__main__":
    main()
