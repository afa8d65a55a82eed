#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into plain wires, for the equivalence check."""
import re
import sys


def main():
    netlist, ports = sys.argv[1], sys.argv[2:]
    text = open(netlist).read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"strip_ports: no output {port} in {netlist}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:match.start(2)] + kept + text[match.end(2):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
