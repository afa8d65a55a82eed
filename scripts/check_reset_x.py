#!/usr/bin/env python3
import argparse
from pathlib import Path

import netlist_sim as sim

NAME = "check_reset_x"
BENCH = Path("tests/netlist/reset_x_tb.sv")


# New flops of an ECO, from its gate table; none in a release's run
def new_flops_include(netlist, gates):
    flops = [netlist.instances[gate.cell] for gate in sim.used_spare_flops(gates)]
    lines = [f"localparam int NEW_FLOPS = {len(flops)};", "", "function automatic int new_flops_unknown();",
             "  int count = 0;"]
    lines += [f"  count += $isunknown(dut.{sim.sv_name(flop.name)}.Q);" for flop in flops]
    lines += ["  return count;", "endfunction", ""]
    return "\n".join(lines), [flop.name for flop in flops]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--fault", help="fault case to put into a copy of the netlist")
    sim.add_design_options(parser)
    options = parser.parse_args()
    options.work_dir.mkdir(parents=True, exist_ok=True)

    try:
        sim.use_design(options.design)
        netlist_path, stage = sim.latest_netlist(options.build_dir, options.work_dir)
        print(f"{NAME}: netlist {netlist_path} ({stage})")
        netlist = sim.Netlist(netlist_path) if options.fault or options.gates else None
        text, new_flops = new_flops_include(netlist, sim.read_gates(options.gates, netlist))
        (options.work_dir / "new_flops.svh").write_text(text)
        if new_flops:
            print(f"{NAME}: new flops of the gate table, known from reset on: {', '.join(new_flops)}")
        if options.fault:
            change = sim.apply_fault(netlist, sim.read_fault(options.fault), options.work_dir / "faulty.v")
            print(f"{NAME}: fault {options.fault}: {change}")
            netlist_path = options.work_dir / "faulty.v"

        log = options.work_dir / "reset_x.log"
        status, seconds = sim.simulate(options.work_dir, [netlist_path, BENCH], "reset_x_tb", [], log)
        sim.ran_at(NAME, log, sim.clock_periods())
        passed, verdict, failures = sim.bench_result(log, status)
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("scan_out ", "new flops ")):
                print(f"{NAME}: {line}")
        print(f"{NAME}: simulation took {seconds:.0f} s")
    except sim.CheckError as error:
        sim.could_not_run(NAME, error)
    sim.finish(NAME, passed, verdict, failures)


if __name__ == "__main__":
    main()
