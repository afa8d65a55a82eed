#!/usr/bin/env python3
"""Fail on router violations, open nets or negative slack of the routed layout that signoff/pending does not list."""
import re
import sys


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
    faults = []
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
