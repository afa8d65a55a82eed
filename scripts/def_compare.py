#!/usr/bin/env python3
"""Compare two DEFs of one layout: cells and net wiring.

usage: def_compare.py START.def END.def ECO_NETS.txt

Cells are compared by name, master and placement. Nets named in
ECO_NETS.txt are the change's own; the others whose wiring differs were
rerouted beyond it, and are listed. Exit 1 if any cell was added,
removed, moved or resized.
"""
import re
import sys


def section(text, name):
    start = re.search(r'^%s \d+ ;\n' % name, text, re.M)
    end = text.index('\nEND %s' % name, start.end())
    return text[start.end():end]


def entries(body):
    current = []
    for line in body.splitlines():
        if not current and not line.strip():
            continue
        current.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(current)
            current = []


def read(path):
    text = open(path).read()
    cells = {}
    for entry in entries(section(text, 'COMPONENTS')):
        name, master = re.match(r'-\s+(\S+)\s+(\S+)', entry).groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        cells[name] = (master, place.groups()[1:] if place else None)
    nets = {}
    for entry in entries(section(text, 'NETS')):
        name = re.match(r'-\s+(\S+)', entry).group(1)
        routed = entry.find('+ ROUTED')
        nets[name] = entry[routed:] if routed >= 0 else ''
    return cells, nets


def main():
    start_file, end_file, eco_file = sys.argv[1:4]
    start_cells, start_nets = read(start_file)
    end_cells, end_nets = read(end_file)
    added = sorted(set(end_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(end_cells))
    common = set(start_cells) & set(end_cells)
    resized = sorted(name for name in common if start_cells[name][0] != end_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != end_cells[name][1])
    print('def_compare: cells added %d, removed %d, moved %d, resized %d (of %d)'
          % (len(added), len(removed), len(moved), len(resized), len(start_cells)))
    for label, names in (('added', added), ('removed', removed), ('moved', moved), ('resized', resized)):
        for name in names[:20]:
            print('  %s: %s' % (label, name))

    eco = {line.strip() for line in open(eco_file) if line.strip()}
    changed = sorted(name for name in set(start_nets) | set(end_nets) if start_nets.get(name) != end_nets.get(name))
    own = [name for name in changed if name in eco]
    beyond = [name for name in changed if name not in eco]
    print('def_compare: nets with other wiring %d, the change\'s own %d, beyond it %d'
          % (len(changed), len(own), len(beyond)))
    for name in beyond:
        print('  beyond: %s' % name)
    sys.exit(1 if added or removed or moved or resized else 0)


if __name__ == '__main__':
    main()
