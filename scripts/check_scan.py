#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

import netlist_sim as sim

NAME = "check_scan"
CHAINS = 10
SWITCHED_CHAINS = 8
BENCH = Path("tests/netlist/scan_shift_tb.sv")
SPARE_FLOP = "sg13g2_sdfrbp_1"
SPARE_FLOP_ROLES = {"grid": r"flop[01]", "chan": r"flop[01]", "strip": r"flop[01]", "bank": r"flop([0-2]\d|3[01])"}
PLANNED_SPARE_FLOPS = {"grid": 2 * 91, "chan": 2 * 20, "strip": 2 * 9, "bank": 32}  # two a module
NAMES_SHOWN = 4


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


def some(names):
    names = sorted(names)
    return ", ".join(names[:NAMES_SHOWN]) + (f" and {len(names) - NAMES_SHOWN} more" if len(names) > NAMES_SHOWN else "")


def domain_of(name):
    if name.startswith("u_core."):
        return "switched"
    if name.startswith("u_aon."):
        return "always-on"
    parts = sim.spare_parts(name)
    return sim.SPARE_DOMAINS[parts[0]] if parts else None


# An ECO's new flops (the gate table's spare flops) must each be on a chain
# whose functional flops share its domain and clock root.
def new_flop_faults(netlist, traced, chain_of, new_flops):
    faults = []
    chain_clocks = []
    chain_domains = []
    for flops in traced:
        functional = [flop for flop in flops if not flop.name.startswith("spare_")]
        chain_clocks.append({netlist.clock_root(flop.net("CLK")) for flop in functional})
        chain_domains.append({domain_of(flop.name) for flop in functional})
    for gate in new_flops:
        flop = netlist.instances[gate.cell]
        clock = netlist.clock_root(flop.net("CLK"))
        chain = chain_of.get(gate.cell)
        if chain is None:
            print(f"{NAME}: new flop {gate.cell} ({gate.function}): {gate.domain()}, clock {clock}, on no chain")
            faults.append(f"new flop {gate.cell} is on no chain")
            continue
        position = [flop.name for flop in traced[chain]].index(gate.cell)
        print(f"{NAME}: new flop {gate.cell} ({gate.function}): {gate.domain()}, clock {clock}, "
              f"chain {chain} at {position} of {len(traced[chain])}")
        if chain_domains[chain] != {gate.domain()}:
            faults.append(f"new flop {gate.cell} ({gate.domain()}) is on chain {chain}, whose flops are "
                          f"{' and '.join(sorted(map(str, chain_domains[chain])))}")
        if chain_clocks[chain] != {clock}:
            faults.append(f"new flop {gate.cell} is clocked from {clock}, chain {chain} from "
                          f"{' and '.join(sorted(chain_clocks[chain]))}")
    return faults


# Every functional scan flop must be on a traced chain and the chains must
# be as long as stitched, and longer by the new flops of an ECO on them; the
# spare flops, found by name, are the only scan flops off the chains, but
# for the new flops.
def netlist_faults(netlist, lengths, new_flops):
    faults = []
    traced = [netlist.chain(chain) for chain in range(CHAINS)]
    chain_of = {flop.name: chain for chain, flops in enumerate(traced) for flop in flops}
    new_names = {gate.cell for gate in new_flops}
    added = Counter(chain_of[name] for name in new_names if name in chain_of)
    expected = [lengths[chain] + added[chain] for chain in range(CHAINS)]
    print(f"{NAME}: chain lengths stitched {' '.join(map(str, lengths))}; "
          f"traced in the netlist {' '.join(str(len(flops)) for flops in traced)}")
    if new_flops:
        print(f"{NAME}: {len(new_flops)} new flops in the gate table, "
              f"on chains {' '.join(str(added[chain]) for chain in range(CHAINS))}")
    for chain, flops in enumerate(traced):
        if len(flops) != expected[chain]:
            faults.append(f"chain {chain} traces to {len(flops)} flops in the netlist, {lengths[chain]} were stitched"
                          + (f" and {added[chain]} added" if added[chain] else ""))
    faults += new_flop_faults(netlist, traced, chain_of, new_flops)

    flops = netlist.scan_flops()
    spares = [flop for flop in flops if flop.name.startswith("spare_")]
    functional = [flop for flop in flops if not flop.name.startswith("spare_")]

    # Functional flops by domain
    switched = sum(1 for flop in functional if flop.name.startswith("u_core."))
    always_on = sum(1 for flop in functional if flop.name.startswith("u_aon."))
    print(f"{NAME}: {switched} switched and {always_on} always-on functional scan flops in the netlist")
    if switched + always_on != len(functional):
        raise sim.CheckError(f"{len(functional) - switched - always_on} functional scan flops in neither domain")
    if sum(lengths[:SWITCHED_CHAINS]) != switched or sum(lengths[SWITCHED_CHAINS:]) != always_on:
        faults.append("the stitching report does not count the netlist's functional scan flops")
    off_chain = [flop.name for flop in functional if flop.name not in chain_of]
    if off_chain:
        faults.append(f"functional scan flops on no chain: {len(off_chain)}, {some(off_chain)}")

    # Spare flops by region
    counts = Counter()
    modules = {region: set() for region in PLANNED_SPARE_FLOPS}
    misnamed = []
    on_chain = []
    used = Counter()
    for flop in spares:
        parts = sim.spare_parts(flop.name)
        if not parts or not re.fullmatch(SPARE_FLOP_ROLES[parts[0]], parts[1]) or flop.cell != SPARE_FLOP:
            misnamed.append(f"{flop.name} ({flop.cell})")
            continue
        counts[parts[0]] += 1
        modules[parts[0]].add(flop.name.rpartition("_")[0])
        if flop.name in new_names:
            used[parts[0]] += 1
        elif flop.name in chain_of:
            on_chain.append(f"{flop.name} (chain {chain_of[flop.name]})")
    domains = Counter()
    for region, count in counts.items():
        domains[sim.SPARE_DOMAINS[region]] += count
    regions = [f"{region} {counts[region]} in {len(modules[region])} module{'' if len(modules[region]) == 1 else 's'}"
               for region in PLANNED_SPARE_FLOPS]
    print(f"{NAME}: spare flops by region: {', '.join(regions)}; {sum(counts.values())} in all "
          f"({domains['switched']} switched, {domains['always-on']} always-on, "
          f"{sum(1 for flop in spares if flop.name in chain_of)} on a chain), "
          f"{sum(PLANNED_SPARE_FLOPS.values())} planned")
    if new_flops:
        off_chain_spares = sum(1 for flop in spares if flop.name not in chain_of)
        unused = sum(PLANNED_SPARE_FLOPS.values()) - len(new_flops)
        print(f"{NAME}: spare flops used by the gate table: "
              f"{', '.join(f'{region} {used[region]}' for region in PLANNED_SPARE_FLOPS)}; "
              f"{off_chain_spares} spare flops off the chains, {unused} planned less used")
        if off_chain_spares != unused:
            faults.append(f"{off_chain_spares} spare flops off the chains, not the {unused} left unused")
    if misnamed:
        faults.append(f"scan flops named as spares that are no {SPARE_FLOP} flop of the spare set: {len(misnamed)}, "
                      f"{some(misnamed)}")
    if on_chain:
        faults.append(f"{'unused ' if new_flops else ''}spare flops on a chain: {len(on_chain)}, {some(on_chain)}")
    for region, planned in PLANNED_SPARE_FLOPS.items():
        if counts[region] != planned:
            faults.append(f"{counts[region]} spare flops in region {region}, {planned} planned")
    return faults, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--fault", help="fault case to put into a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stitching", type=Path,
                        help="placement log with the stitching report (an ECO's is its release's)")
    sim.add_design_options(parser)
    options = parser.parse_args()
    options.work_dir.mkdir(parents=True, exist_ok=True)

    try:
        sim.use_design(options.design)
        netlist_path, stage = sim.latest_netlist(options.build_dir, options.work_dir)
        print(f"{NAME}: netlist {netlist_path} ({stage})")
        netlist = sim.Netlist(netlist_path)
        lengths = stitched_lengths(options.stitching or options.build_dir / "logs" / "place.log")
        new_flops = sim.used_spare_flops(sim.read_gates(options.gates, netlist))

        if options.fault:
            change = sim.apply_fault(netlist, sim.read_fault(options.fault), options.work_dir / "faulty.v")
            print(f"{NAME}: fault {options.fault}: {change}")
            netlist_path = options.work_dir / "faulty.v"
            netlist = sim.Netlist(netlist_path)

        faults, lengths = netlist_faults(netlist, lengths, new_flops)
        for fault in faults:
            print(f"{NAME}: FAIL {fault}")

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
    if faults:
        verdict = f"{len(faults)} faults in the netlist's scan flops; shift {'passed' if passed else 'failed'}: {verdict}"
    sim.finish(NAME, passed and not faults, verdict, failures)


if __name__ == "__main__":
    main()
