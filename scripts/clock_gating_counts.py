#!/usr/bin/env python3
"""Clock gates, clock buffers and the flops behind each gate, from a netlist.

usage: clock_gating_counts.py NETLIST.v
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
GATE = "sg13g2_slgcp_1"
DOMAIN_GATE = "u_aon.u_core_clock_gate.u_cell"
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
FLOP = re.compile(r"sg13g2_s?dfr")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "GCLK", "Q_N") and not pin.startswith("A_DOUT"):
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"clock_gating_counts: no cells read from {sys.argv[1]}")

    gates = sorted(name for name, (master, _) in cells.items() if master == GATE)
    if DOMAIN_GATE not in gates:
        sys.exit(f"clock_gating_counts: no {DOMAIN_GATE} in {sys.argv[1]}")

    clock_buffers = 0
    behind = {}
    for gate in gates:
        flops = 0
        buffers = 0
        nets = [cells[gate][1]["GCLK"]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master, pins = cells[load]
                if BUFFER.match(master) and pin == "A":
                    buffers += 1
                    nets.append(pins.get("X", pins.get("Y")))
                elif FLOP.match(master) and pin == "CLK":
                    flops += 1
                elif master == GATE and pin == "CLK":
                    pass
        behind[gate] = (flops, buffers)
        clock_buffers += buffers

    all_flops = sum(1 for master, _ in cells.values() if FLOP.match(master))
    tree_buffers = sum(1 for name, (master, _) in cells.items() if name.startswith("clkbuf_") and BUFFER.match(master))
    gated = sum(flops for gate, (flops, _) in behind.items() if gate != DOMAIN_GATE)
    print(f"flops {all_flops}, clock gates {len(gates)}, tree buffers {tree_buffers}")
    print(f"flops behind a gate below the domain gate: {gated}")
    for gate in gates:
        flops, buffers = behind[gate]
        print(f"  {gate:<58} {flops:>6} flops  {buffers:>5} buffers to them")


if __name__ == "__main__":
    main()
