#!/usr/bin/env python3
import argparse
from pathlib import Path

import netlist_sim as sim

NAME = "check_bist_netlist"
BENCH = Path("tests/netlist/bist_netlist_tb.sv")
STUCK_CASE = Path("tests/cases/sram_stuck_bit.json")
WORDS = 256
BITS = 48


# The stuck cell is written back after every clock edge, so a write never
# reaches it and every read returns the stuck value.
def bist_hooks(netlist, fault):
    if fault is None:
        return 'localparam string STUCK_CELL = "";\n'
    found = netlist.match(fault["instance"])
    if len(found) != 1 or not found[0].cell.startswith("RM_IHPSG13_1P_"):
        raise sim.CheckError(f"{fault['instance']} matches {len(found)} SRAMs, not one")
    address, bit, value = fault["address"], fault["bit"], fault["value"]
    if not (0 <= address < WORDS and 0 <= bit < BITS and value in (0, 1)):
        raise sim.CheckError(f"no cell at word {address} bit {bit}, or stuck value {value} is not a bit")
    memory = f"dut.{sim.sv_name(found[0].name)}.i_SRAM_1P_behavioral_bm_bist.memory"
    return (f'localparam string STUCK_CELL = "{found[0].name} word {address} bit {bit} stuck at {value}";\n'
            f"always @(negedge pix_clk)\n"
            f"  {memory}[{address}][{bit}] = 1'b{value};\n")


def run(netlist, netlist_path, work_dir, fault, expect_fail):
    work_dir.mkdir(parents=True, exist_ok=True)
    netlist_fault = None
    if fault is not None and fault.get("kind") != "stuck_bit":
        print(f"{NAME}: fault: {sim.apply_fault(netlist, fault, work_dir / 'faulty.v')}")
        netlist_path = work_dir / "faulty.v"
    elif fault is not None:
        netlist_fault = fault
    (work_dir / "bist_hooks.svh").write_text(bist_hooks(netlist, netlist_fault))
    log = work_dir / "bist_netlist.log"
    status, seconds = sim.simulate(work_dir, [netlist_path, BENCH], "bist_netlist_tb",
                                   [f"+expect_fail={expect_fail}"], log)
    sim.ran_at(f"{NAME}: {work_dir.name}", log, sim.clock_periods())
    passed, verdict, failures = sim.bench_result(log, status)
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(("stuck cell", "bist_done rose")):
            print(f"{NAME}: {work_dir.name}: {line}")
    print(f"{NAME}: {work_dir.name}: {'PASS' if passed else 'FAIL'} {verdict} ({seconds:.0f} s)")
    return passed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--fault", help="fault case for a single run that expects bist_fail low")
    sim.add_design_options(parser, gates=False)
    options = parser.parse_args()
    options.work_dir.mkdir(parents=True, exist_ok=True)

    try:
        sim.use_design(options.design)
        netlist_path, stage = sim.latest_netlist(options.build_dir, options.work_dir)
        print(f"{NAME}: netlist {netlist_path} ({stage})")
        netlist = sim.Netlist(netlist_path)
        if options.fault:
            passed, failures = run(netlist, netlist_path, options.work_dir / "fault",
                                   sim.read_fault(options.fault), 0)
            sim.finish(NAME, passed, f"memory test with {options.fault}, bist_fail low expected", failures)

        clean, clean_failures = run(netlist, netlist_path, options.work_dir / "clean", None, 0)
        stuck, stuck_failures = run(netlist, netlist_path, options.work_dir / "stuck", sim.read_fault(STUCK_CASE), 1)
    except sim.CheckError as error:
        sim.could_not_run(NAME, error)
    sim.finish(NAME, clean and stuck, "memory test passes on the netlist and fails with one stuck SRAM cell",
               clean_failures + stuck_failures)


if __name__ == "__main__":
    main()
