#!/usr/bin/env python3
import argparse
import re
import sys

# Module instance and module name of each supply's domain
DOMAINS = {
    "VDD_AON": ("u_aon", "teignmouth_hdr_aon"),
    "VDD_HDR": ("u_core", "teignmouth_hdr_core"),
}
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# NETLIST PARSING
def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    buffer = []
    for token in re.finditer(r"\\\S+\s?|;|[^\\;]+", text):
        token = token.group(0)
        if token == ";":
            yield "".join(buffer).strip()
            buffer = []
        elif token.startswith("\\"):
            buffer.append(token.rstrip() + " ")
        else:
            buffer.append(token)


def read_name(text, index):
    if text[index] == "\\":
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[index + 1:end], end
    found = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?").match(text, index)
    if not found:
        raise ValueError(f"no name at: {text[index:index + 40]!r}")
    return found.group(0), found.end()


def skip_space(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    return index


# One expression: a net, a constant, an empty connection or a
# concatenation, as a list of bits (None for a constant).
def read_expression(text, index):
    index = skip_space(text, index)
    if text[index] == ")":
        return [], index
    if text[index] == "{":
        bits = []
        index += 1
        while True:
            part, index = read_expression(text, index)
            bits.extend(part)
            index = skip_space(text, index)
            if text[index] == ",":
                index += 1
                continue
            if text[index] == "}":
                return bits, index + 1
            raise ValueError(f"bad concatenation at: {text[index:index + 40]!r}")
    constant = re.compile(r"\d+'[bhd][0-9a-fA-FxXzZ_]+").match(text, index)
    if constant:
        return [("const", constant.group(0))], constant.end()
    name, index = read_name(text, index)
    return [("net", name)], index


def read_connections(text):
    pins = []
    index = 0
    while True:
        index = skip_space(text, index)
        if index >= len(text):
            return pins
        if text[index] == ",":
            index += 1
            continue
        if text[index] != ".":
            raise ValueError(f"expected a pin at: {text[index:index + 40]!r}")
        pin, index = read_name(text, index + 1)
        index = skip_space(text, index)
        if text[index] != "(":
            raise ValueError(f"expected ( after pin {pin}")
        bits, index = read_expression(text, index + 1)
        index = skip_space(text, index)
        if text[index] != ")":
            raise ValueError(f"expected ) after pin {pin}")
        pins.append((pin, bits))
        index += 1


def read_netlist(path):
    design = {"ports": [], "port_bits": {}, "instances": [], "assigns": [], "header": None}
    for statement in statements(path):
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            design["name"] = re.match(r"module\s+(\w+)", statement).group(1)
            continue
        if keyword == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
        if keyword in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, bus, high, low, names = found.groups()
            for name in [part.strip() for part in names.split(",")]:
                design["ports"].append((direction, bus, name))
                if bus:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        design["port_bits"][f"{name}[{bit}]"] = direction
                else:
                    design["port_bits"][name] = direction
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            left, _ = read_expression(found.group(1), 0)
            right, _ = read_expression(found.group(2), 0)
            design["assigns"].append((left[0], right[0]))
            continue
        found = re.match(r"(\w+)\s+", statement)
        master = found.group(1)
        name, index = read_name(statement, found.end())
        index = skip_space(statement, index)
        if statement[index] != "(" or statement[-1] != ")":
            raise ValueError(f"unparsed statement: {statement[:80]!r}")
        design["instances"].append((master, name, read_connections(statement[index + 1:-1])))
    return design


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].upper()
    return directions


def identifier(name):
    return name if SIMPLE.match(name) else "\\" + name + " "


def expression(bits, local):
    texts = [bit[1] if bit[0] == "const" else identifier(local(bit[1])) for bit in bits]
    if len(texts) == 1:
        return texts[0]
    return "{" + ", ".join(texts) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("supply_netlist")
    parser.add_argument("output")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    design = read_netlist(args.netlist)
    directions = pin_directions(args.lef)
    if not design["instances"]:
        print("write_domain_netlist: FAIL no instance read from", args.netlist)
        return 1

    # DOMAIN OF EACH CELL, FROM ITS SUPPLY PINS
    domain_of = {}
    for master, name, pins in read_netlist(args.supply_netlist)["instances"]:
        supplies = {bit[1] for _, bits in pins for bit in bits if bit[0] == "net" and bit[1] in DOMAINS}
        if len(supplies) != 1:
            print(f"write_domain_netlist: FAIL {name} ({master}) has supplies {sorted(supplies)}")
            return 1
        domain_of[name] = DOMAINS[supplies.pop()][0]
    missing = [name for _, name, _ in design["instances"] if name not in domain_of]
    if missing or len(domain_of) != len(design["instances"]):
        print(f"write_domain_netlist: FAIL the two netlists differ in their cells, such as {missing[:3]}")
        return 1

    # NETS: aliases, then the domains that each one reaches
    alias = {}

    def find(net):
        alias.setdefault(net, net)
        while alias[net] != net:
            alias[net] = alias[alias[net]]
            net = alias[net]
        return net

    for left, right in design["assigns"]:
        if left[0] != "net" or right[0] != "net":
            print("write_domain_netlist: FAIL constant assignment", left, right)
            return 1
        first, second = find(left[1]), find(right[1])
        if first != second:
            keep, drop = (first, second) if first in design["port_bits"] else (second, first)
            alias[drop] = keep

    reach = {}
    drivers = {}
    for master, name, pins in design["instances"]:
        domain = domain_of[name]
        for pin, bits in pins:
            direction = directions.get((master, pin), directions.get((master, pin + "[0]")))
            if direction is None:
                print(f"write_domain_netlist: FAIL no direction for {master}/{pin}")
                return 1
            for bit in bits:
                if bit[0] != "net":
                    continue
                net = find(bit[1])
                reach.setdefault(net, set()).add(domain)
                if direction in ("OUTPUT", "INOUT"):
                    drivers.setdefault(net, set()).add(domain)
    for net, domains in drivers.items():
        if len(domains) > 1:
            print(f"write_domain_netlist: FAIL net {net} is driven from {sorted(domains)}")
            return 1

    # Nets keep their flat names, less the domain's prefix where that
    # gives a name that no other net has.
    all_nets = set(reach)

    def local_name(domain, net):
        prefix = domain + "."
        if net.startswith(prefix) and net[len(prefix):] not in all_nets:
            return net[len(prefix):]
        return net

    instance_names = {}
    for _, name, _ in design["instances"]:
        domain = domain_of[name]
        prefix = domain + "."
        short = name[len(prefix):] if name.startswith(prefix) else name
        if (domain, short) in instance_names:
            print(f"write_domain_netlist: FAIL {name} and {instance_names[(domain, short)]} meet as {domain}/{short}")
            return 1
        instance_names[(domain, short)] = name

    # MODULE PORTS: nets that reach a top port or the other domain
    boundary = {domain: [] for domain, _ in DOMAINS.values()}
    for net in sorted(reach):
        domains = reach[net]
        if net in design["port_bits"] or len(domains) > 1:
            for domain in domains:
                direction = "output" if domain in drivers.get(net, set()) else "input"
                boundary[domain].append((direction, net))

    out = open(args.output, "w")
    out.write("// Routed netlist of teignmouth_hdr with each domain as a module, grouped by supply.\n")
    out.write(f"// Written by scripts/write_domain_netlist.py from {design['name']}'s flat netlist.\n\n")

    # DOMAIN MODULES
    for domain, module in DOMAINS.values():
        ports = boundary[domain]
        port_names = {local_name(domain, net) for _, net in ports}
        out.write(f"module {module} (" + ",\n    ".join(identifier(local_name(domain, net)) for _, net in ports) + ");\n")
        for direction, net in ports:
            out.write(f" {direction} {identifier(local_name(domain, net))};\n")
        wires = sorted({local_name(domain, net) for net in reach if domain in reach[net]} - port_names)
        for wire in wires:
            out.write(f" wire {identifier(wire)};\n")
        out.write("\n")
        for master, name, pins in design["instances"]:
            if domain_of[name] != domain:
                continue
            prefix = domain + "."
            short = name[len(prefix):] if name.startswith(prefix) else name
            connections = []
            for pin, bits in pins:
                text = expression([(kind, find(value) if kind == "net" else value) for kind, value in bits],
                                  lambda net: local_name(domain, net)) if bits else ""
                connections.append(f".{identifier(pin)}({text})")
            out.write(f" {master} {identifier(short)} (" + ",\n    ".join(connections) + ");\n")
        out.write("endmodule\n\n")

    # TOP
    out.write(f"module {design['name']} (" + ",\n    ".join(name for _, _, name in design["ports"]) + ");\n")
    for direction, bus, name in design["ports"]:
        out.write(f" {direction} {bus + ' ' if bus else ''}{name};\n")
    top_wires = sorted({net for domain in boundary for _, net in boundary[domain]} - set(design["port_bits"]))
    for wire in top_wires:
        out.write(f" wire {identifier(wire)};\n")
    out.write("\n")
    for domain, module in DOMAINS.values():
        connections = [f".{identifier(local_name(domain, net))}({net if net in design['port_bits'] else identifier(net)})"
                       for _, net in boundary[domain]]
        out.write(f" {module} {domain} (" + ",\n    ".join(connections) + ");\n")
    for bit, direction in design["port_bits"].items():
        root = find(bit)
        if root != bit:
            out.write(f" assign {bit} = {root if root in design['port_bits'] else identifier(root)};\n")
    out.write("endmodule\n")
    out.close()

    counts = {domain: sum(1 for name in domain_of if domain_of[name] == domain) for domain, _ in DOMAINS.values()}
    print("write_domain_netlist: " + ", ".join(f"{domain} {counts[domain]} cells, {len(boundary[domain])} ports"
                                                for domain in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
