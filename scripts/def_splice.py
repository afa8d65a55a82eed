#!/usr/bin/env python3
"""Put the wiring of named nets from one DEF into another of the same layout.

usage: def_splice.py TARGET.def SOURCE.def NETS.txt OUT.def

Each named net's entry in TARGET's NETS section is replaced by SOURCE's,
whose connections must be the same; vias that SOURCE defines and TARGET
lacks are added to TARGET's VIAS section.
"""
import re
import sys


def section(text, name):
    start = re.search(r'^%s (\d+) ;\n' % name, text, re.M)
    end = text.index('\nEND %s' % name, start.end()) + 1
    return start.start(), start.end(), end


def entries(body):
    found = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(';'):
            name = re.match(r'\s*-\s+(\S+)', current[0]).group(1)
            found[name] = ''.join(current)
            order.append(name)
            current = []
    if current:
        sys.exit('def_splice: an entry without its closing semicolon')
    return found, order


def connections(entry):
    head = entry.split('+ ')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    target_file, source_file, nets_file, out_file = sys.argv[1:5]
    target = open(target_file).read()
    source = open(source_file).read()
    names = [line.strip() for line in open(nets_file) if line.strip()]

    start, body_start, end = section(source, 'NETS')
    source_nets, _ = entries(source[body_start:end])
    start, body_start, end = section(source, 'VIAS')
    source_vias, _ = entries(source[body_start:end])

    start, body_start, end = section(target, 'NETS')
    target_nets, order = entries(target[body_start:end])
    spliced = 0
    for name in names:
        if name not in target_nets:
            sys.exit('def_splice: %s is not in %s' % (name, target_file))
        if name not in source_nets:
            sys.exit('def_splice: %s is not a regular net in %s' % (name, source_file))
        if connections(target_nets[name]) != connections(source_nets[name]):
            sys.exit('def_splice: %s connects differently in the two files' % name)
        target_nets[name] = source_nets[name]
        spliced += 1
    nets = ''.join(target_nets[name] for name in order)
    target = target[:body_start] + nets + target[end:]

    start, body_start, end = section(target, 'VIAS')
    target_vias, via_order = entries(target[body_start:end])
    added = [name for name in source_vias if name not in target_vias]
    vias = ''.join(target_vias[name] for name in via_order) + ''.join(source_vias[name] for name in added)
    header = 'VIAS %d ;\n' % (len(via_order) + len(added))
    target = target[:start] + header + vias + target[end:]

    open(out_file, 'w').write(target)
    print('def_splice: %d nets spliced, %d vias added' % (spliced, len(added)))


if __name__ == '__main__':
    main()
