#!/usr/bin/env python3
import re
import sys

SWITCHED = "u_core."
ALWAYS_ON = "u_aon."

# Drivers allowed to feed the switched domain: the input gates and the
# domain clock gate. Both give 0 while the switched rail may be off.
ALLOWED_INTO_SWITCHED = [
    re.compile(r"^u_aon\.u_in_gate\."),
    re.compile(r"^u_aon\.u_core_clock_gate\."),
]
ALLOWED_FROM_SWITCHED = re.compile(r"^u_aon\.u_out_clamp\.")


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


def main():
    if len(sys.argv) < 3:
        print("usage: check_domain_boundary.py NETLIST.v LIBERTY.lib ...")
        return 2
    netlist = open(sys.argv[1]).read()
    outputs = output_pins(sys.argv[2:])
    if not outputs:
        print("FAIL no cell read from the Liberty files")
        return 1

    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", netlist, re.S)
    if not module:
        print("FAIL no module in the netlist")
        return 1
    body = module.group(3)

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

    drivers = {}
    loads = {}
    masters = {}
    inputs_of = {}
    instance_count = 0
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, instance, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            print(f"FAIL cell {master} of {clean(instance)} is not in the Liberty files")
            return 1
        instance = clean(instance)
        masters[instance] = master
        instance_count += 1
        for pin, expr in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
            if not expr.strip() or re.match(r"^\d+'[bhd]", expr.strip()):
                continue
            for bit in split_bits(expr):
                net = find(clean(bit))
                base = pin
                if pin in outputs[master] or base in outputs[master]:
                    drivers.setdefault(net, []).append(instance)
                else:
                    loads.setdefault(net, []).append(instance)
                    inputs_of.setdefault(instance, []).append(net)

    for name, kind in ports.items():
        net = find(name)
        if kind == "input":
            drivers.setdefault(net, []).append("port " + name)
        else:
            loads.setdefault(net, []).append("port " + name)

    if instance_count == 0:
        print("FAIL no instance read from the netlist")
        return 1

    # Buffers and inverter pairs that synthesis or repair put on a crossing
    # keep its value, so the rule looks through them to the real source.
    def source(driver):
        inversions = 0
        for _ in range(64):
            master = masters.get(driver, "")
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                break
            if master.startswith("sg13g2_inv"):
                inversions += 1
            nets = inputs_of.get(driver, [])
            upstream = drivers.get(nets[0], []) if len(nets) == 1 else []
            if len(upstream) != 1:
                break
            driver = upstream[0]
        return driver, inversions % 2

    def allowed_into_switched(driver):
        origin, inverted = source(driver)
        return not inverted and any(rule.match(origin) for rule in ALLOWED_INTO_SWITCHED)

    faults = []
    crossings_in = 0
    crossings_out = 0
    for net in set(drivers) | set(loads):
        net_drivers = drivers.get(net, [])
        net_loads = loads.get(net, [])
        switched_loads = [l for l in net_loads if l.startswith(SWITCHED)]
        outside_drivers = [d for d in net_drivers if not d.startswith(SWITCHED)]
        if switched_loads and outside_drivers:
            crossings_in += 1
            for driver in outside_drivers:
                if not allowed_into_switched(driver):
                    faults.append(f"into switched domain: net {net} driven by {driver} loads {switched_loads[0]}")
        switched_drivers = [d for d in net_drivers if d.startswith(SWITCHED)]
        outside_loads = [l for l in net_loads if not l.startswith(SWITCHED)]
        if switched_drivers and outside_loads:
            crossings_out += 1
            for load in outside_loads:
                if not ALLOWED_FROM_SWITCHED.match(load):
                    faults.append(f"out of switched domain: net {net} driven by {switched_drivers[0]} loads {load}")

    print(f"instances {instance_count}, nets into the switched domain {crossings_in}, nets out of it {crossings_out}")
    if crossings_in == 0 or crossings_out == 0:
        print("FAIL no crossing found: the netlist has no u_core or u_aon instances")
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
