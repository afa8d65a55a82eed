#!/usr/bin/env python3
import argparse
from pathlib import Path

import netlist_sim as sim

NAME = "check_reset_x"
BENCH = Path("tests/netlist/reset_x_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--fault", help="fault case to put into a copy of the netlist")
    options = parser.parse_args()
    options.work_dir.mkdir(parents=True, exist_ok=True)

    try:
        netlist_path, stage = sim.latest_netlist(options.build_dir, options.work_dir)
        print(f"{NAME}: netlist {netlist_path} ({stage})")
        if options.fault:
            netlist = sim.Netlist(netlist_path)
            change = sim.apply_fault(netlist, sim.read_fault(options.fault), options.work_dir / "faulty.v")
            print(f"{NAME}: fault {options.fault}: {change}")
            netlist_path = options.work_dir / "faulty.v"

        log = options.work_dir / "reset_x.log"
        status, seconds = sim.simulate(options.work_dir, [netlist_path, BENCH], "reset_x_tb", [], log)
        sim.ran_at(NAME, log, sim.clock_periods())
        passed, verdict, failures = sim.bench_result(log, status)
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("scan_out "):
                print(f"{NAME}: {line}")
        print(f"{NAME}: simulation took {seconds:.0f} s")
    except sim.CheckError as error:
        sim.could_not_run(NAME, error)
    sim.finish(NAME, passed, verdict, failures)


if __name__ == "__main__":
    main()
