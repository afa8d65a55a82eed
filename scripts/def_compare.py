#!/usr/bin/env python3
"""Count the nets whose wiring differs between two DEFs of one layout.

usage: def_rerouted.py START.def END.def ECO_NETS.txt

Nets named in ECO_NETS.txt are the change's own; the rest that differ
were rerouted beyond it, and are listed.
"""
import re
import sys


def wiring(path):
    text = open(path).read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = text.index('\nEND NETS', start.end())
    nets = {}
    current = []
    for line in text[start.end():end].splitlines():
        if not current and not line.strip():
            continue
        current.append(line.strip())
        if line.rstrip().endswith(';'):
            entry = ' '.join(current)
            name = re.match(r'-\s+(\S+)', entry).group(1)
            routed = entry.find('+ ROUTED')
            nets[name] = entry[routed:] if routed >= 0 else ''
            current = []
    return nets


def main():
    start_file, end_file, eco_file = sys.argv[1:4]
    start = wiring(start_file)
    end = wiring(end_file)
    eco = {line.strip() for line in open(eco_file) if line.strip()}
    changed = sorted(name for name in set(start) | set(end) if start.get(name) != end.get(name))
    own = [name for name in changed if name in eco]
    beyond = [name for name in changed if name not in eco]
    print('def_rerouted: %d nets differ, %d of them the change\'s own, %d beyond it' % (len(changed), len(own), len(beyond)))
    for name in beyond:
        print('  beyond: %s' % name)


if __name__ == '__main__':
    main()
