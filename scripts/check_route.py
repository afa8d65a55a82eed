#!/usr/bin/env python3
"""Fail on router violations, open nets or negative slack of a routed stage that signoff/pending does not list."""
import json
import re
import sys

PERIOD_TOLERANCE_NS = 0.0005


def main():
    reports, pending_file, design = sys.argv[1:4]
    stage = sys.argv[4] if len(sys.argv) > 4 else "route"
    pending = set()
    for line in open(pending_file):
        match = re.match(rf"{re.escape(design)}:(\S+)\s", line)
        if match:
            pending.add(match.group(1))
    check = dict(re.findall(r"^(.+?) (\S+)$", open(f"{reports}/{stage}_check.rpt").read(), re.M))
    summary = open(f"{reports}/{stage}_summary.rpt").read()
    slacks = [float(value) for value in re.findall(r"WNS\s+(-?[\d.]+) ns", summary)]
    if len(slacks) != 4:
        sys.exit(f"check_route: expected setup and hold at two corners in {reports}/{stage}_summary.rpt")
    periods = {name: float(value) for name, value in re.findall(r"^clock (\S+) period ([\d.]+) ns$", summary, re.M)}
    if "pix_clk" not in periods:
        sys.exit(f"check_route: no pix_clk period in {reports}/{stage}_summary.rpt")
    wanted = next((float(clock["period_ns"]) for clock in json.load(open("design.json"))["clocks"]
                   if clock["port"] == "pix_clk"), None)
    if wanted is None:
        sys.exit("check_route: no pix_clk period in design.json")
    print(f"check_route: {stage} stage, pix_clk {periods['pix_clk']:g} ns")
    faults = []
    if abs(periods["pix_clk"] - wanted) > PERIOD_TOLERANCE_NS:
        faults.append(f"the layout was timed with pix_clk at {periods['pix_clk']:g} ns, design.json sets {wanted:g} ns")
    if int(check["router violations"]) > 0 and "routing" not in pending:
        faults.append(f"{check['router violations']} router violations")
    if int(check["antenna violations"]) > 0 and "antenna" not in pending:
        faults.append(f"{check['antenna violations']} antenna violations")
    if int(check["wiring faults"]) > 0 or check["all nets routed"] != "1":
        faults.append(f"nets not routed whole ({check['wiring faults']} wiring faults)")
    if min(slacks) < 0 and "slack" not in pending:
        faults.append(f"negative slack {min(slacks):.3f} ns")
    for key, value in check.items():
        print(f"check_route: {key} {value}")
    print(f"check_route: worst slack {min(slacks):.3f} ns")
    if faults:
        sys.exit("check_route: FAIL: " + "; ".join(faults))
    print("check_route: pass")


if __name__ == "__main__":
    main()
