#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import netlist_sim as sim

NAME = "check_power_down"
BENCH = Path("tests/netlist/power_down_tb.sv")
FLOPS = r"sg13g2_s?dfrbpq?_\d+"
TREE_CELLS = {"sg13g2_buf": "X", "sg13g2_inv": "Y"}
SRAM_WORDS = 256
SRAM_BITS = 48
SWITCHED_CHAINS = 8
CLAMPS = "u_aon.u_out_clamp.*"
INPUT_GATES = "u_aon.u_in_gate.*"
CLOCK_GATE = "u_aon.u_core_clock_gate.*"
CLIP_REGISTER = re.compile(r"\bHDR_ADDR_RAW_CLIP_OFF\b")
CLIP_FLOPS = "u_aon.u_config.raw_clip_off*"


def tree_output(instance, pin):
    for prefix, output in TREE_CELLS.items():
        if instance.cell.startswith(prefix) and pin == "A":
            return instance.net(output)
    return None


# Pins of the switched flops that a net reaches through buffers and
# inverters, counted by name
def reached_pins(netlist, net, pin_name):
    count = 0
    frontier = [net]
    seen = set(frontier)
    while frontier:
        for instance, pin in netlist.loads[frontier.pop()]:
            if pin == pin_name and instance.name.startswith("u_core."):
                count += 1
            following = tree_output(instance, pin)
            if following and following not in seen:
                seen.add(following)
                frontier.append(following)
    return count


# The one input gate whose output reaches the given pin of switched flops
def input_gate(netlist, pin_name):
    found = [(gate, reached_pins(netlist, gate.net("X"), pin_name)) for gate in netlist.match(INPUT_GATES)]
    found = [(gate, count) for gate, count in found if count]
    if len(found) != 1:
        raise sim.CheckError(f"{pin_name} of the switched flops comes from {len(found)} input gates, not one")
    return found[0]


# The input gate that a scan_in port reaches through buffers
def scan_gate(netlist, chain):
    frontier = [f"scan_in[{chain}]"]
    while frontier:
        for instance, pin in netlist.loads[frontier.pop()]:
            if pin == "A" and instance.name.startswith("u_aon.u_in_gate."):
                return instance
            following = tree_output(instance, pin)
            if following:
                frontier.append(following)
    raise sim.CheckError(f"scan_in[{chain}] reaches no input gate")


# Cells of one domain: the switched one is u_core and the grid and channel
# spares, the always-on one u_aon and the strip and bank spares.
def by_domain(netlist, cell_pattern):
    domains = {"switched": [], "always-on": []}
    strays = []
    for cell in netlist.cells(cell_pattern=cell_pattern):
        if cell.name.startswith("u_core."):
            domains["switched"].append(cell)
        elif cell.name.startswith("u_aon."):
            domains["always-on"].append(cell)
        elif parts := sim.spare_parts(cell.name):
            domains[sim.SPARE_DOMAINS[parts[0]]].append(cell)
        else:
            strays.append(cell.name)
    if strays:
        raise sim.CheckError(f"{len(strays)} cells of {cell_pattern} in neither domain, such as {strays[0]}")
    return domains


def spares(cells):
    return [cell for cell in cells if cell.name.startswith("spare_")]


# An ECO's cells, from its gate table. The used switched spares are logic
# of the switched domain, so each output must be unknown with the rail off.
# The always-on flops that hold RAW_CLIP_OFF, the ECO's new ones or else
# the configuration's own, are programmed by the bench when the model has
# the register, and must keep it through power-down.
def eco_lines(netlist, gates, model):
    used_switched = [netlist.instances[gate.cell] for gate in gates
                     if gate.is_spare() and gate.domain() == "switched"]
    outputs = [f"dut.{sim.sv_name(cell.name)}.{pin}" for cell in used_switched
               for pin, connection in sorted(cell.pins.items()) if pin in sim.OUTPUT_PINS and connection]
    new_flops = [netlist.instances[gate.cell] for gate in sim.used_spare_flops(gates) if gate.domain() == "always-on"]
    if not gates:
        new_flops = [flop for flop in netlist.match(CLIP_FLOPS) if re.fullmatch(FLOPS, flop.cell)]
    kept = [f"dut.{sim.sv_name(flop.name)}.Q" for flop in new_flops]
    clip_register = bool(CLIP_REGISTER.search(model.read_text()))
    if kept and not clip_register:
        raise sim.CheckError(f"{len(kept)} new always-on flops, but {model} has no RAW_CLIP_OFF for the bench to keep")
    if clip_register and not kept:
        raise sim.CheckError(f"{model} has RAW_CLIP_OFF, but no flop of the netlist or the gate table keeps it")

    lines = ["`define HDR_RAW_CLIP_OFF", ""] if clip_register else []
    lines += [f"localparam int USED_SWITCHED_OUTPUTS = {len(outputs)};",
              f"localparam int NEW_ALWAYS_ON_FLOPS = {len(kept)};", ""]
    for function, bits, test in (("used_switched_unknown", outputs, "$isunknown({bit})"),
                                 ("new_always_on_unknown", kept, "$isunknown({bit})"),
                                 ("new_always_on_at", kept, "({bit} === value)")):
        lines.append(f"function automatic int {function}({'bit value' if 'value' in test else ''});")
        lines += ["  int count = 0;"] + [f"  count += {test.format(bit=bit)};" for bit in bits]
        lines += ["  return count;", "endfunction", ""]
    summary = ""
    if gates:
        summary = (f"; gate table: {len(used_switched)} used switched spares ({len(outputs)} outputs watched), "
                   f"{len(kept)} new always-on flops ({', '.join(flop.name for flop in new_flops)})"
                   f"{', RAW_CLIP_OFF programmed by the bench' if clip_register else ''}")
    elif kept:
        summary = f"; RAW_CLIP_OFF programmed by the bench and kept in {', '.join(flop.name for flop in new_flops)}"
    return lines, summary, {gate.cell for gate in gates}


# A rail that is off: every switched flop and SRAM holds X. Forcing or
# writing into each of thousands of cell models slows the simulator a
# hundredfold, so X is shifted in through the switched chains instead, with
# forces on the few nets that the domain takes from its input gates and
# clock gate. The always-on side never sees those nets. The reset then
# stays at X until wake, when its release leaves it low, so the flops with
# a reset clear and the others stay X until they load data.
# The spare flops are on no chain and take every input from tie cells, so
# the switched domain's tie outputs, synthesized and spare, are forced to X
# as well while the rail is off. Ties are constant nets, and their forces
# cost seconds in a run.
def rail_include(netlist, gates, model):
    flops = by_domain(netlist, FLOPS)
    ties = by_domain(netlist, sim.TIES)["switched"]
    eco, eco_summary, gate_cells = eco_lines(netlist, gates, model)
    switched_spares = [flop for flop in spares(flops["switched"]) if flop.name not in gate_cells]
    always_on_spares = [flop for flop in spares(flops["always-on"]) if flop.name not in gate_cells]
    flops = flops["switched"]
    memories = netlist.cells(prefix="u_core.", cell_pattern=r"RM_IHPSG13_1P_\w+")
    clamps = netlist.match(CLAMPS)
    clock_gates = [gate for gate in netlist.match(CLOCK_GATE) if "GCLK" in gate.pins]
    if not flops or not memories or not clamps or len(clock_gates) != 1:
        raise sim.CheckError(f"found {len(flops)} flops, {len(memories)} SRAMs, {len(clamps)} clamps and "
                             f"{len(clock_gates)} domain clock gates")
    reset, resets = input_gate(netlist, "RESET_B")
    enable, enables = input_gate(netlist, "SCE")
    scan_inputs = [scan_gate(netlist, chain) for chain in range(SWITCHED_CHAINS)]
    longest = max(len(netlist.chain(chain)) for chain in range(SWITCHED_CHAINS))
    reference = lambda cell, pin: f"dut.{sim.sv_name(cell.name)}.{pin}"
    tie_outputs = [reference(tie, "L_HI" if tie.cell == "sg13g2_tiehi" else "L_LO") for tie in ties]

    lines = eco + [f"localparam int RAIL_FLOPS = {len(flops)};", f"localparam int MEMORIES = {len(memories)};",
             f"localparam int FLUSH_CLOCKS = {longest + 16};", f"localparam int RAIL_TIES = {len(ties)};",
             f"localparam int SWITCHED_SPARES = {len(switched_spares)};",
             f"localparam int ALWAYS_ON_SPARES = {len(always_on_spares)};", ""]
    bits = [reference(clamp, "X") for clamp in reversed(clamps)]
    lines += [f"wire [{len(bits) - 1}:0] boundary = {{", ",\n".join(f"  {bit}" for bit in bits), "};", ""]

    lines += ["task automatic rail_flush();",
              f"  force {reference(reset, 'X')} = 1'b1;",
              f"  force {reference(enable, 'X')} = 1'b1;"]
    lines += [f"  force {reference(gate, 'X')} = 1'bx;" for gate in scan_inputs]
    lines += [f"  force {output} = 1'bx;" for output in tie_outputs]
    lines.append(f"  force {reference(clock_gates[0], 'GCLK')} = pix_clk;")
    for memory in memories:
        path = f"dut.{sim.sv_name(memory.name)}.i_SRAM_1P_behavioral_bm_bist"
        lines.append(f"  for (int word = 0; word < {SRAM_WORDS}; word++)")
        lines.append(f"    {path}.memory[word] = {{{SRAM_BITS}{{1'bx}}}};")
        lines.append(f"  {path}.dr_r = {{{SRAM_BITS}{{1'bx}}}};")
    lines += ["endtask", "", "task automatic rail_hold();",
              f"  release {reference(clock_gates[0], 'GCLK')};",
              f"  release {reference(enable, 'X')};"]
    lines += [f"  release {reference(gate, 'X')};" for gate in scan_inputs]
    lines += [f"  force {reference(reset, 'X')} = 1'bx;", "endtask", "",
              "task automatic rail_on();", f"  release {reference(reset, 'X')};"]
    lines += [f"  release {output};" for output in tie_outputs]
    lines += ["endtask", "", "function automatic int rail_ties_unknown();", "  int count = 0;"]
    lines += [f"  count += $isunknown({output});" for output in tie_outputs]
    lines += ["  return count;", "endfunction", ""]
    for function, cells, test in (("rail_unknown", flops, "$isunknown({q})"),
                                  ("switched_spares_unknown", switched_spares, "$isunknown({q})"),
                                  ("switched_spares_low", switched_spares, "({q} === 1'b0)"),
                                  ("always_on_spares_low", always_on_spares, "({q} === 1'b0)")):
        lines += [f"function automatic int {function}();", "  int count = 0;"]
        lines += [f"  count += {test.format(q=reference(flop, 'Q'))};" for flop in cells]
        lines += ["  return count;", "endfunction", ""]
    summary = (f"rail off shifts X through {SWITCHED_CHAINS} chains into {len(flops)} flops ({longest + 16} clocks), "
               f"forces {len(ties)} switched tie outputs ({len(spares(ties))} spare) to X and clears "
               f"{len(memories)} SRAMs; reset from {reset.name} ({resets} flops), scan enable from "
               f"{enable.name} ({enables} pins); {len(clamps)} clamp outputs watched; spare flops "
               f"{len(switched_spares)} switched (counted among the {len(flops)}), {len(always_on_spares)} always-on"
               f"{' unused' if gates else ''}{eco_summary}")
    return "\n".join(lines), summary, len(switched_spares), len(always_on_spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--fault", help="fault case to put into a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    sim.add_design_options(parser)
    options = parser.parse_args()
    options.work_dir.mkdir(parents=True, exist_ok=True)

    try:
        sim.use_design(options.design)
        model = sim.design_model()
        netlist_path, stage = sim.latest_netlist(options.build_dir, options.work_dir)
        print(f"{NAME}: netlist {netlist_path} ({stage}), model {model}")
        netlist = sim.Netlist(netlist_path)
        gates = sim.read_gates(options.gates, netlist)
        text, summary, switched_spares, always_on_spares = rail_include(netlist, gates, model)
        (options.work_dir / "rail.svh").write_text(text)
        print(f"{NAME}: {summary}")
        if options.fault:
            change = sim.apply_fault(netlist, sim.read_fault(options.fault), options.work_dir / "faulty.v")
            print(f"{NAME}: fault {options.fault}: {change}")
            netlist_path = options.work_dir / "faulty.v"

        log = options.work_dir / "power_down.log"
        status, seconds = sim.simulate(options.work_dir, [model, netlist_path, BENCH], "power_down_tb",
                                       [f"+seed={options.seed}"], log)
        sim.ran_at(NAME, log, sim.clock_periods())
        passed, verdict, failures = sim.bench_result(log, status)
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("wake:", "power-down:", "rail off:", "spares:", "raw clip:")):
                print(f"{NAME}: {line}")
        print(f"{NAME}: simulation took {seconds:.0f} s")
    except sim.CheckError as error:
        sim.could_not_run(NAME, error)
    if not switched_spares or not always_on_spares:
        verdict = (f"{switched_spares} switched and {always_on_spares} always-on spare flops in the netlist, "
                   f"so the spares' power-down was not checked; the rest: {verdict}")
        passed = False
    sim.finish(NAME, passed, verdict, failures)


if __name__ == "__main__":
    main()
