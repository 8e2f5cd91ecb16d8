#!/usr/bin/env python3
"""Nets whose extracted resistor network falls apart.

Reads a SPEF and, for each net, joins its pins and internal nodes by the net's resistors. A net whose pins do not
all end up in one piece is printed, one name a line, to the output file. The SPEF is the open extractor's, run on
the layout's DEF as the sign-off runs it, so that a wire that this extractor cannot follow is found before sign-off.

    split_nets.py LAYOUT.spef OUT.txt

Exits 1 when a net is split, 2 when the SPEF cannot be read (no net, or a line that is not understood).
"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    spef, out = sys.argv[1], sys.argv[2]
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(spef) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith('//'):
                continue
            if section == 'names' and line.startswith('*') and not line.startswith('*D_NET') and \
                    not line.startswith('*PORTS') and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                key, value = line.split()
                names[key] = value
                continue
            if line.startswith('*NAME_MAP'):
                section = 'names'
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) < 3:
                    print(f'split_nets: line {number} not understood: {line}')
                    return 2
                net = names.get(fields[1], fields[1])
                pins, parent, section = [], {}, 'net'
                nets += 1
                continue
            if section is None or section == 'names':
                if line.startswith('*PORTS'):
                    section = 'ports'
                continue
            if section == 'ports':
                continue
            if line.startswith('*CONN'):
                section = 'conn'
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES'):
                section = 'res'
                continue
            if line.startswith('*END'):
                roots = {find(parent, pin) for pin in pins}
                if len(roots) > 1:
                    split.append(net)
                section = 'between'
                continue
            if section == 'conn':
                fields = line.split()
                if fields[0] not in ('*I', '*P') or len(fields) < 3:
                    print(f'split_nets: line {number} not understood: {line}')
                    return 2
                pins.append(fields[1])
                find(parent, fields[1])
            elif section == 'res':
                fields = line.split()
                if len(fields) != 4:
                    print(f'split_nets: line {number} not understood: {line}')
                    return 2
                a, b = find(parent, fields[1]), find(parent, fields[2])
                parent[a] = b
    if nets == 0:
        print(f'split_nets: no net in {spef}')
        return 2
    if section not in ('between',):
        print(f'split_nets: {spef} ends inside a net')
        return 2
    with open(out, 'w') as handle:
        for name in split:
            handle.write(name + '\n')
    if split:
        shown = ', '.join(split[:10]) + (f' and {len(split) - 10} more' if len(split) > 10 else '')
        print(f'split_nets: fault: {len(split)} of {nets} nets fall apart in the extraction: {shown}')
        return 1
    print(f'split_nets: {nets} nets, none falls apart')
    return 0


if __name__ == '__main__':
    sys.exit(main())
