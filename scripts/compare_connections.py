#!/usr/bin/env python3
import argparse
import sys


def read_connections(path):
    pins = {}
    masters = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: unparsed line {line!r}")
        cell, master, pin, net = fields
        pins[(cell, pin)] = net
        if cell != "port":
            masters[cell] = master
    return pins, masters


# Cell u_core/X of the domain netlist is u_core.X or X in the flat one.
def flat_name(cell, flat_cells):
    if cell == "port" or "/" not in cell:
        return cell if cell in flat_cells or cell == "port" else None
    domain, rest = cell.split("/", 1)
    candidates = [name for name in (f"{domain}.{rest}", rest) if name in flat_cells]
    return candidates[0] if len(candidates) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("domains")
    parser.add_argument("--inject-fault", action="store_true",
                        help="move one pin of the domain netlist to another net before comparing")
    args = parser.parse_args()

    flat_pins, flat_masters = read_connections(args.flat)
    domain_pins, domain_masters = read_connections(args.domains)
    if not flat_masters or not domain_masters:
        print("compare_connections: FAIL no cell read")
        return 1

    faults = []
    renamed = {}
    for cell in domain_masters:
        name = flat_name(cell, flat_masters)
        if name is None:
            faults.append(f"cell {cell} matches no single cell of the flat netlist")
            continue
        renamed[cell] = name
        if domain_masters[cell] != flat_masters[name]:
            faults.append(f"cell {cell} is {domain_masters[cell]}, flat {name} is {flat_masters[name]}")
    if len(set(renamed.values())) != len(renamed):
        faults.append("two cells of the domain netlist match one flat cell")
    for name in set(flat_masters) - set(renamed.values()):
        faults.append(f"flat cell {name} is not in the domain netlist")

    pins = {(renamed.get(cell, cell), pin): net for (cell, pin), net in domain_pins.items()}
    if args.inject_fault:
        connected = sorted(key for key, net in pins.items() if net and key[0] != "port")
        first, second = connected[0], next(key for key in connected if pins[key] != pins[connected[0]])
        pins[first] = pins[second]
        print(f"compare_connections: moved {first[0]}/{first[1]} to the net of {second[0]}/{second[1]}")

    # Net names differ between the two, so the nets are compared as the
    # sets of pins that they join: each flat net must pair with exactly
    # one net of the domain netlist.
    forward = {}
    backward = {}
    for key in set(flat_pins) | set(pins):
        if key not in flat_pins or key not in pins:
            faults.append(f"pin {key[0]}/{key[1]} is in one netlist only")
            continue
        flat_net, domain_net = flat_pins[key], pins[key]
        if bool(flat_net) != bool(domain_net):
            faults.append(f"pin {key[0]}/{key[1]} is connected in one netlist only")
            continue
        if not flat_net:
            continue
        if forward.setdefault(flat_net, domain_net) != domain_net:
            faults.append(f"flat net {flat_net} is split, at pin {key[0]}/{key[1]}")
        if backward.setdefault(domain_net, flat_net) != flat_net:
            faults.append(f"domain net {domain_net} joins flat nets {backward[domain_net]} and {flat_net}")

    for fault in faults[:20]:
        print("compare_connections: FAIL " + fault)
    if faults:
        print(f"compare_connections: FAIL {len(faults)} differences")
        return 1
    print(f"compare_connections: PASS {len(renamed)} cells, {len(flat_pins)} pins and ports, "
          f"{len(forward)} nets connect alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
