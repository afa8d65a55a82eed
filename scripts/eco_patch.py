#!/usr/bin/env python3
"""Netlist patch of a functional ECO: the fan-in cones of the changed and added registers of the
resynthesized netlist, written as Tcl lists that the ECO's edit step applies to the routed database."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")
TIE = re.compile(r"sg13g2_tie\w+")
BUFFER = re.compile(r"sg13g2_buf_\d+")
DRIVE = re.compile(r"_\d+$")
SYMMETRIC = re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor)\d+_\d+")
LEF_MACRO = re.compile(r"^MACRO (\S+)(.*?)^END \1", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN (\S+)(.*?)^\s*END \1", re.M | re.S)
LEF_DIRECTION = re.compile(r"DIRECTION (\w+)")


class PatchError(Exception):
    pass


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        text = Path(path).read_text()
        for macro, body in LEF_MACRO.findall(text):
            pins = {}
            for pin, pin_body in LEF_PIN.findall(body):
                found = LEF_DIRECTION.search(pin_body)
                if found:
                    pins[pin] = found.group(1)
            directions[macro] = pins
    return directions


class Design:
    def __init__(self, path, directions):
        self.netlist = netlist_sim.Netlist(path)
        self.instances = self.netlist.instances
        self.directions = directions
        self.driver = {}
        self.inputs = defaultdict(list)
        for instance in self.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise PatchError(f"{path}: no LEF for {instance.cell} ({instance.name})")
            for pin in instance.pins:
                net = instance.net(pin)
                if net == "":
                    continue
                if pins.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.inputs[net].append((instance, pin))
        self.flops = {name for name, instance in self.instances.items() if FLOP.fullmatch(instance.cell)}
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", self.netlist.text, re.M))

    def is_flop(self, instance):
        return instance.name in self.flops

    def is_gate(self, instance):
        """A combinational standard cell: not a register, clock gate, tie or macro."""
        return (instance.cell.startswith("sg13g2_") and not self.is_flop(instance)
                and not CLOCK_GATE.fullmatch(instance.cell) and not TIE.fullmatch(instance.cell))

    def source(self, net):
        """The net behind any chain of buffers."""
        while True:
            found = self.driver.get(net)
            if found is None or not BUFFER.fullmatch(found[0].cell):
                return net
            net = found[0].net("A")

    def signatures(self):
        """A structural hash of each net's fan-in down to registers, macros and ports; buffers are
        transparent and drive strengths are ignored."""
        memo = {}

        def visit(net):
            net = self.source(net)
            if net in memo:
                return memo[net]
            memo[net] = None
            found = self.driver.get(net)
            if found is None:
                value = hash(("port", net))
            else:
                instance, pin = found
                if not self.is_gate(instance):
                    value = hash(("tie", instance.cell)) if TIE.fullmatch(instance.cell) else hash(("leaf", instance.name, pin))
                else:
                    children = [visit(child) for child in self.input_nets(instance)]
                    if None in children:
                        value = None
                    else:
                        if SYMMETRIC.fullmatch(instance.cell):
                            children.sort()
                        value = hash((DRIVE.sub("", instance.cell), pin, tuple(children)))
            memo[net] = value
            return value

        for net in list(self.driver):
            visit(net)
        return memo

    def input_nets(self, instance):
        pins = self.directions[instance.cell]
        return [instance.net(pin) for pin in sorted(instance.pins) if pins.get(pin) != "OUTPUT" and instance.net(pin)]


def reads_new_register(design, new_flops):
    """For every net: does its combinational fan-in reach the output of a new register?"""
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        found = design.driver.get(net)
        if found is None:
            return False
        instance, _ = found
        if design.is_flop(instance):
            memo[net] = instance.name in new_flops
        elif not design.is_gate(instance):
            memo[net] = False
        else:
            memo[net] = any(visit(design_net) for design_net in design.input_nets(instance))
        return memo[net]

    return visit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="synthesized netlist of the frozen design")
    parser.add_argument("changed", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout", help="netlist of the frozen routed database")
    parser.add_argument("out", type=Path, help="Tcl lists for the edit step")
    parser.add_argument("--prefix", default="eco1", help="added to the leaf name of every copied gate and net")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        directions = read_directions(options.lef)
        frozen = Design(options.frozen, directions)
        changed = Design(options.changed, directions)
        layout = Design(options.layout, directions)

        # REGISTERS
        added = sorted(changed.flops - frozen.flops)
        dropped = sorted(frozen.flops - changed.flops)
        if dropped:
            raise PatchError(f"{len(dropped)} registers of the frozen design are gone, such as {dropped[0]}")
        missing = sorted(name for name in frozen.flops if name not in layout.instances)
        if missing:
            raise PatchError(f"{len(missing)} registers are not in the layout, such as {missing[0]}")
        reads_new = reads_new_register(changed, set(added))
        rewired = sorted(name for name in changed.flops & frozen.flops
                         if reads_new(changed.instances[name].net("D")))
        unchanged = changed.flops - set(added) - set(rewired)

        # Nets that stay as they are: outputs of registers, macros and ports, and the data inputs
        # of unchanged registers, which carry the same function in the layout.
        unchanged_data = {}
        for name in sorted(unchanged):
            net = changed.instances[name].net("D")
            if net:
                unchanged_data.setdefault(net, name)

        # Nets of the patched netlist whose structure a gate of the frozen one, still in the
        # layout, already has
        frozen_signatures = frozen.signatures()
        existing = {}
        for net, value in frozen_signatures.items():
            found = frozen.driver.get(net)
            if value is None or found is None or found[0].name not in layout.instances:
                continue
            existing.setdefault(value, found)
        changed_signatures = changed.signatures()
        reused = set()

        # CONES
        cells = {}
        nets = {}

        def leaf(name):
            path, _, tail = name.rpartition(".")
            tail = re.sub(r"[^\w]", "_", tail).strip("_")
            return f"{path}.{options.prefix}_{tail}" if path else f"{options.prefix}_{tail}"

        def reference(net):
            """How the edit step finds a net: its driver's pin in the layout, a port, or a new net."""
            net = changed.source(net)
            found = changed.driver.get(net)
            if found is None:
                if net.split("[")[0] in changed.ports:
                    return ["port", net]
                raise PatchError(f"net {net} of the patched netlist has no driver")
            instance, pin = found
            if changed.is_flop(instance):
                if instance.name in added:
                    nets.setdefault(net, leaf(net))
                    return ["new", nets[net]]
                return ["pin", instance.name, pin]
            if not changed.is_gate(instance) and not TIE.fullmatch(instance.cell):
                if instance.name not in layout.instances:
                    raise PatchError(f"a data cone reaches {instance.name} ({instance.cell}), which the layout lacks")
                return ["pin", instance.name, pin]
            if net in unchanged_data:
                return ["pin", unchanged_data[net], "D"]
            value = changed_signatures.get(net)
            if value is not None and value in existing and not TIE.fullmatch(instance.cell):
                gate, gate_pin = existing[value]
                reused.add(gate.name)
                return ["pin", gate.name, gate_pin]
            if instance.name not in cells:
                cells[instance.name] = None
                connections = []
                for cell_pin in sorted(instance.pins):
                    cell_net = instance.net(cell_pin)
                    if cell_net == "":
                        continue
                    if directions[instance.cell].get(cell_pin) == "OUTPUT":
                        nets.setdefault(cell_net, leaf(cell_net))
                        connections.append([cell_pin, ["new", nets[cell_net]]])
                    else:
                        connections.append([cell_pin, reference(cell_net)])
                cells[instance.name] = [leaf(instance.name), instance.cell, connections]
            nets.setdefault(net, leaf(net))
            return ["new", nets[net]]

        sys.setrecursionlimit(100000)
        flops = []
        for name in added:
            instance = changed.instances[name]
            connections = [[pin, reference(instance.net(pin))] for pin in ("D",) if instance.net(pin)]
            q_net = instance.net("Q")
            nets.setdefault(q_net, leaf(q_net))
            connections.append(["Q", ["new", nets[q_net]]])
            reset = changed.driver.get(instance.net("RESET_B"))
            if reset is None or not TIE.fullmatch(reset[0].cell) or reset[1] != "L_HI":
                raise PatchError(f"added register {name} has a reset, which the edit step does not wire")
            flops.append([name, instance.cell, connections])
        data = []
        for name in rewired:
            data.append([name, "D", reference(changed.instances[name].net("D"))])

        # OUTPUT
        def tcl(value):
            if isinstance(value, list):
                return "{" + " ".join(tcl(item) for item in value) + "}"
            text = str(value)
            return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text

        units = defaultdict(int)
        for original, (name, master, _) in cells.items():
            units[original.rsplit(".", 1)[0]] += 1
        lines = [
            f"# Generated by scripts/eco_patch.py from {options.frozen}, {options.changed} and {options.layout}",
            f"set eco_added_flops {tcl(flops)}",
            f"set eco_cells {tcl([cell for cell in cells.values()])}",
            f"set eco_data_pins {tcl(data)}",
            f"set eco_new_nets {tcl(sorted(set(nets.values())))}",
        ]
        options.out.write_text("\n".join(lines) + "\n")
        print(f"eco_patch: {len(added)} added registers: {' '.join(added)}")
        print(f"eco_patch: {len(rewired)} registers with a new data cone, such as {rewired[0] if rewired else '-'}")
        print(f"eco_patch: {len(cells)} gates copied, {len(set(nets.values()))} new nets, "
              f"{len(reused)} gates of the layout read by them")
        for unit, count in sorted(units.items()):
            print(f"eco_patch:   {unit}: {count} gates")
        masters = defaultdict(int)
        for _, master, _ in cells.values():
            masters[master] += 1
        print("eco_patch: masters " + " ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    except (PatchError, netlist_sim.CheckError) as error:
        print(f"eco_patch: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
