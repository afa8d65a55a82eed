#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import netlist_sim as sim

NAME = "check_scan"
CHAINS = 10
SWITCHED_CHAINS = 8
BENCH = Path("tests/netlist/scan_shift_tb.sv")


# Lengths as the stitching step reported them; the last report in the log
# counts.
def stitched_lengths(log):
    if not log.exists():
        raise sim.CheckError(f"no stitching report ({log})")
    lengths = {}
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"scan: chain (\d+), .*?(\d+) flops$", line.strip())
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise sim.CheckError(f"{log} reports chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--fault", help="fault case to put into a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    options.work_dir.mkdir(parents=True, exist_ok=True)

    try:
        netlist_path, stage = sim.latest_netlist(options.build_dir, options.work_dir)
        print(f"{NAME}: netlist {netlist_path} ({stage})")
        netlist = sim.Netlist(netlist_path)
        lengths = stitched_lengths(options.build_dir / "logs" / "place.log")

        # Every scan flop of the netlist must be on a reported chain.
        flops = netlist.scan_flops()
        switched = sum(1 for flop in flops if flop.name.startswith("u_core."))
        always_on = sum(1 for flop in flops if flop.name.startswith("u_aon."))
        print(f"{NAME}: chain lengths {' '.join(map(str, lengths))}; "
              f"{switched} switched and {always_on} always-on scan flops in the netlist")
        if switched + always_on != len(flops):
            raise sim.CheckError(f"{len(flops) - switched - always_on} scan flops in neither domain")
        if sum(lengths[:SWITCHED_CHAINS]) != switched or sum(lengths[SWITCHED_CHAINS:]) != always_on:
            sim.finish(NAME, False, "the stitching report does not count the netlist's scan flops")

        if options.fault:
            change = sim.apply_fault(netlist, sim.read_fault(options.fault), options.work_dir / "faulty.v")
            print(f"{NAME}: fault {options.fault}: {change}")
            netlist_path = options.work_dir / "faulty.v"

        plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+seed={options.seed}"]
        log = options.work_dir / "scan_shift.log"
        status, seconds = sim.simulate(options.work_dir, [netlist_path, BENCH], "scan_shift_tb", plusargs, log)
        sim.ran_at(NAME, log)
        passed, verdict, failures = sim.bench_result(log, status)
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("chain "):
                print(f"{NAME}: {line}")
        print(f"{NAME}: simulation took {seconds:.0f} s")
    except sim.CheckError as error:
        sim.could_not_run(NAME, error)
    sim.finish(NAME, passed, verdict, failures)


if __name__ == "__main__":
    main()
