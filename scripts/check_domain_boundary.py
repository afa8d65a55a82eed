#!/usr/bin/env python3
import argparse
import collections
import mmap
import os
import re
import sys

SWITCHED = "switched"
ALWAYS_ON = "always-on"

# Isolation cell of the clamps and input gates, and the names of the
# gates that the RTL instantiates. The names serve only to find the two
# enables: a gate is recognised by its structure.
GATE_CELL = "sg13g2_and2_1"
NAMED_INPUT_GATE = re.compile(r"^u_aon\.u_in_gate\.")
NAMED_OUTPUT_CLAMP = re.compile(r"^u_aon\.u_out_clamp\.")
CLOCK_GATE = re.compile(r"^u_aon\.u_core_clock_gate\.")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# Domain of a cell by its name, where no layout is given
NAME_DOMAINS = [
    (re.compile(r"^u_core\."), SWITCHED),
    (re.compile(r"^u_aon\."), ALWAYS_ON),
    (re.compile(r"^spare_(grid|chan)_"), SWITCHED),
    (re.compile(r"^spare_(strip|bank)_"), ALWAYS_ON),
]
GROUP_DOMAINS = {"hdr": SWITCHED, "aon": ALWAYS_ON}
SUPPLY_DOMAINS = {"VDD_HDR": SWITCHED, "VDD_AON": ALWAYS_ON}
SPARE = re.compile(r"^spare_(grid|chan|strip|bank)_")


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_bits(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [part for part in re.split(r",(?![^\[]*\])", expr[1:-1])]
    return [expr]


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)


# LAYOUT DOMAINS
# The DEF's groups are the domains that the flow joins each cell's supply
# pins to; a netlist with supply pins gives the connection itself.
def domains_from_def(path):
    domains = {}
    with open(path, "rb") as handle:
        text = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        start = re.search(rb"^GROUPS\s", text, re.M)
        end = re.search(rb"^END GROUPS", text, re.M)
        if not start or not end:
            raise ValueError(f"no GROUPS section in {path}")
        section = text[start.start():end.start()].decode()
    for group in section.split(";")[1:]:
        words = group.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if name not in GROUP_DOMAINS:
            raise ValueError(f"group {name} in {path} is no domain")
        for word in words[2:]:
            if word == "+":
                break
            domains[re.sub(r"\\(.)", r"\1", word)] = GROUP_DOMAINS[name]
    if not domains:
        raise ValueError(f"no cell in the groups of {path}")
    return domains


def domains_from_supplies(path):
    domains = {}
    for master, instance, pins in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        supplies = set(re.findall(r"\(\s*(VDD_AON|VDD_HDR)\s*\)", pins))
        if len(supplies) != 1:
            raise ValueError(f"{clean(instance)} in {path} has supplies {sorted(supplies)}")
        domains[clean(instance)] = SUPPLY_DOMAINS[supplies.pop()]
    if not domains:
        raise ValueError(f"no cell with supply pins in {path}")
    return domains


# GATE TABLE of a metal-only ECO: one row a cell, its pins as PIN=NET,
# where tiehi is the tie-high net of the cell's own spare module
def read_gate_table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        pairs = [pair.partition("=") for pair in fields[3].split()] if len(fields) == 4 else []
        if not pairs or any(not pin or not net for pin, _, net in pairs):
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        rows[fields[0]] = {pin: net for pin, _, net in pairs}
    if not rows:
        raise ValueError(f"{path}: no cell")
    return rows


def name_domain(instance):
    for pattern, domain in NAME_DOMAINS:
        if pattern.match(instance):
            return domain
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--def", dest="def_file", help="layout whose groups give each cell's domain")
    layout.add_argument("--supply", help="netlist with supply pins that gives each cell's domain")
    parser.add_argument("--eco-gates", default=os.environ.get("ECO_GATES") or None,
                        help="gate table of a metal-only ECO, whose cells and crossings are reported (ECO_GATES)")
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    netlist = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist, flags=re.S)
    outputs = output_pins(args.liberty)
    if not outputs:
        print("FAIL no cell read from the Liberty files")
        return 1

    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", netlist, re.S)
    if not module:
        print("FAIL no module in the netlist")
        return 1
    body = module.group(3)

    # PORTS AND ALIASES
    ports = {}
    for kind, rng, names in re.findall(r"\b(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name)
            if rng:
                high, low = [int(v) for v in rng[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            ports[name] = kind

    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        left = clean(left)
        right = clean(right)
        if re.match(r"^\d+'[bhd]", right):
            continue
        parent[find(left)] = find(right)

    # CELLS
    drivers = {}
    loads = {}
    masters = {}
    input_pins = {}
    output_nets = {}
    for master, instance, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            print(f"FAIL cell {master} of {clean(instance)} is not in the Liberty files")
            return 1
        instance = clean(instance)
        masters[instance] = master
        input_pins[instance] = {}
        for pin, expr in CONNECTION.findall(pins):
            if not expr.strip() or re.match(r"^\d+'[bhd]", expr.strip()):
                continue
            for bit in split_bits(expr):
                net = find(clean(bit))
                if pin in outputs[master]:
                    drivers.setdefault(net, []).append(instance)
                    output_nets.setdefault(instance, []).append(net)
                else:
                    loads.setdefault(net, []).append(instance)
                    input_pins[instance][pin] = net

    for name, kind in ports.items():
        net = find(name)
        if kind == "input":
            drivers.setdefault(net, []).append("port " + name)
        else:
            loads.setdefault(net, []).append("port " + name)

    if not masters:
        print("FAIL no instance read from the netlist")
        return 1

    # DOMAIN OF EACH CELL
    faults = []
    if args.def_file or args.supply:
        try:
            layout_domains = domains_from_def(args.def_file) if args.def_file else domains_from_supplies(args.supply)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        missing = [name for name in masters if name not in layout_domains]
        if missing:
            print(f"FAIL {len(missing)} cells of the netlist are in no domain of the layout, such as {missing[0]}")
            return 1
        domain_of = {name: layout_domains[name] for name in masters}
        # Where the name gives a domain too (u_core, u_aon and each spare's
        # region), the layout must agree, so that a spare left on the wrong
        # rail fails even where it crosses nothing.
        for name, domain in domain_of.items():
            expected = name_domain(name)
            if expected and expected != domain:
                faults.append(f"{name} is {domain} in the layout, its name makes it {expected}")
        source_text = f"the layout's {'groups' if args.def_file else 'supply pins'}"
    else:
        domain_of = {name: name_domain(name) for name in masters}

        # Every input port enters the block in the always-on domain, so a
        # buffer or inverter that synthesis puts on a port's net, outside both
        # modules, is always-on; a crossing behind it is still judged.
        def from_port(name, depth=0):
            nets = list(input_pins[name].values())
            if depth > 64 or not BUFFER.match(masters[name]) or len(nets) != 1:
                return False
            sources = drivers.get(nets[0], [])
            if len(sources) != 1:
                return False
            if sources[0].startswith("port "):
                return True
            return domain_of.get(sources[0]) is None and from_port(sources[0], depth + 1)

        port_buffers = [name for name, domain in domain_of.items() if domain is None and from_port(name)]
        for name in port_buffers:
            domain_of[name] = ALWAYS_ON
        unknown = [name for name, domain in domain_of.items() if domain is None]
        if unknown:
            print(f"FAIL {len(unknown)} cells have no domain by name, such as {unknown[0]}: give the layout")
            return 1
        source_text = "cell names"
    counts = collections.Counter(domain_of.values())
    spares = sum(1 for name in masters if SPARE.match(name))
    print(f"instances {len(masters)} ({counts[SWITCHED]} switched, {counts[ALWAYS_ON]} always-on, "
          f"{spares} spare), domains from {source_text}")

    def switched(name):
        return domain_of.get(name) == SWITCHED

    # Buffers and inverter pairs that synthesis or repair put on a crossing
    # keep its value, so the rule looks through them to the real source.
    def source(driver):
        inversions = 0
        for _ in range(64):
            master = masters.get(driver, "")
            if not BUFFER.match(master):
                break
            if master.startswith("sg13g2_inv"):
                inversions += 1
            nets = list(input_pins.get(driver, {}).values())
            upstream = drivers.get(nets[0], []) if len(nets) == 1 else []
            if len(upstream) != 1:
                break
            driver = upstream[0]
        return driver, inversions % 2

    def net_source(net):
        net_drivers = drivers.get(net, [])
        if len(net_drivers) != 1:
            return None
        return source(net_drivers[0])

    # ISOLATION ENABLES
    # Each enable is the source, with its polarity, that most of the
    # RTL's gates of one direction take on their B pin. A gate on another
    # source fails at its crossing, and a gate whose pins the router
    # swapped still counts.
    enables = {}
    for kind, pattern in (("input gate", NAMED_INPUT_GATE), ("output clamp", NAMED_OUTPUT_CLAMP)):
        taken = collections.Counter(net_source(input_pins[name]["B"]) for name, master in masters.items()
                                    if pattern.match(name) and master == GATE_CELL and "B" in input_pins[name])
        taken.pop(None, None)
        if not taken:
            print(f"FAIL no {kind} enable: no {kind} of the RTL with a driven B pin")
            return 1
        (origin, inverted), count = taken.most_common(1)[0]
        print(f"{kind} enable: {origin}{' inverted' if inverted else ''}, on {count} of {sum(taken.values())} B pins")
        enables[kind] = (origin, inverted)
    input_enable = enables["input gate"]
    clamp_enable = enables["output clamp"]

    # An isolation gate is an AND cell in the always-on domain with the
    # enable on one input and a driven signal on the other. A tie in place
    # of the enable, or the enable on both inputs, is no gate.
    def isolation_gate(name, enable):
        if masters.get(name) != GATE_CELL or domain_of.get(name) != ALWAYS_ON:
            return False
        nets = [input_pins[name].get(pin) for pin in ("A", "B")]
        if None in nets:
            return False
        sources = [net_source(net) for net in nets]
        if sources.count(enable) != 1:
            return False
        return sources[1 - sources.index(enable)] is not None

    def allowed_into_switched(driver):
        origin, inverted = source(driver)
        if inverted or domain_of.get(origin) != ALWAYS_ON:
            return False
        return bool(CLOCK_GATE.match(origin)) or isolation_gate(origin, input_enable)

    # CROSSINGS
    crossings_in = 0
    crossings_out = 0
    unnamed = set()
    for net in set(drivers) | set(loads):
        net_drivers = drivers.get(net, [])
        net_loads = loads.get(net, [])
        switched_loads = [l for l in net_loads if switched(l)]
        outside_drivers = [d for d in net_drivers if not switched(d)]
        if switched_loads and outside_drivers:
            crossings_in += 1
            for driver in outside_drivers:
                origin = source(driver)[0]
                if not allowed_into_switched(driver):
                    faults.append(f"into switched domain: net {net} driven by {driver} loads {switched_loads[0]}")
                elif not CLOCK_GATE.match(origin) and not NAMED_INPUT_GATE.match(origin):
                    unnamed.add(origin)
        switched_drivers = [d for d in net_drivers if switched(d)]
        outside_loads = list(dict.fromkeys(l for l in net_loads if not switched(l)))
        if switched_drivers and outside_loads:
            crossings_out += 1
            for load in outside_loads:
                if not isolation_gate(load, clamp_enable):
                    faults.append(f"out of switched domain: net {net} driven by {switched_drivers[0]} loads {load}")
                elif not NAMED_OUTPUT_CLAMP.match(load):
                    unnamed.add(load)

    print(f"nets into the switched domain {crossings_in}, nets out of it {crossings_out}")
    for name in sorted(unnamed):
        print(f"gate by structure: {name}")

    # ECO CELLS AND CROSSINGS
    # A net that the gate table runs from an always-on cell to a switched
    # one must cross in the netlist through an input gate, and is named
    # with its source and gate. Every other cell of the table must drive
    # loads of its own domain only, or a clamp. The table applies to a
    # netlist that holds its spare cells: the synthesized netlist and the
    # small bad cases hold none of them.
    table = {}
    if args.eco_gates:
        try:
            table = read_gate_table(args.eco_gates)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        table_spares = [cell for cell in table if SPARE.match(cell)]
        if not any(cell in masters for cell in table_spares):
            print(f"eco gate table not applied: the netlist holds none of its {len(table_spares)} spare cells")
            table = {}
    if table:
        absent = [cell for cell in table if cell not in masters]
        faults += [f"gate table cell {cell} is not in the netlist" for cell in absent]

        def table_net(cell, net):
            if net != "tiehi":
                return find(net)
            tie = cell.rsplit("_", 1)[0] + "_tiehi"
            return output_nets.get(tie, [f"no net of {tie}"])[0]

        table_drivers = {}
        table_loads = {}
        for cell, pins in table.items():
            if cell in absent:
                continue
            for pin, net in pins.items():
                side = table_drivers if pin in outputs[masters[cell]] else table_loads
                side.setdefault(table_net(cell, net), []).append(cell)
        expected = sorted(net for net in table_drivers
                          if any(not switched(d) for d in table_drivers[net])
                          and any(switched(l) for l in table_loads.get(net, [])))
        gates = set()
        for net in expected:
            switched_loads = sorted(l for l in loads.get(net, []) if switched(l))
            gate = next((d for d in drivers.get(net, []) if not switched(d)), None)
            if not switched_loads or gate is None:
                faults.append(f"eco crossing {net}, which the gate table runs into the switched domain, has no"
                              f" {'switched load' if gate else 'always-on driver'} in the netlist")
                continue
            if not allowed_into_switched(gate):
                continue
            gate = source(gate)[0]
            gates.add(gate)
            origin = [net_source(input_pins[gate][pin]) for pin in ("A", "B") if pin in input_pins.get(gate, {})]
            data = [found[0] for found in origin if found and found != input_enable]
            print(f"eco crossing: {net} from {', '.join(data) or 'nothing'} through input gate {gate}"
                  f" into {', '.join(switched_loads)}")
        for cell in sorted(cell for cell in table if cell not in absent and cell not in gates):
            foreign = sorted({l for net in output_nets.get(cell, []) for l in loads.get(net, [])
                              if switched(l) != switched(cell) and not (switched(cell) and isolation_gate(l, clamp_enable))})
            if foreign:
                faults.append(f"eco cell {cell} ({domain_of[cell]}) drives {foreign[0]} of the other domain")
        counts = collections.Counter(domain_of[cell] for cell in table if cell not in absent)
        print(f"eco cells {len(table)} ({counts[ALWAYS_ON]} always-on, {counts[SWITCHED]} switched), "
              f"crossings in the gate table {len(expected)}, through input gates {len(gates)}")
    if crossings_in == 0 or crossings_out == 0:
        print("FAIL no crossing found between the switched and always-on domains")
        return 1
    for fault in sorted(faults)[:50]:
        print("FAIL " + fault)
    if faults:
        print(f"FAIL {len(faults)} boundary faults")
        return 1
    print("PASS every crossing passes an input gate, the clock gate or an output clamp")
    return 0


if __name__ == "__main__":
    sys.exit(main())
