#!/usr/bin/env python3
"""Copy the fan-in cones of the changed registers out of a resynthesized flat netlist.

Writes a Tcl file for the ECO stage: the cone's cells with their connections, and the register pins that the
cones drive. Cone inputs are named by the register, port or constant that drives them, so that the layout
stage can find them in the routed database.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_)')


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit('eco_cones: no module in ' + path)
    body = module.group(3)
    identifier = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'
    inputs = set()
    for match in re.finditer(r'\binput\s+(?:\[(\d+):(\d+)\]\s*)?(' + identifier + r')\s*;', body):
        name = match.group(3).strip()
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add('%s[%d]' % (name, bit))
        else:
            inputs.add(name)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('eco_cones: assign statements are not handled')
    cells = {}
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + identifier + r')\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ('input', 'output', 'wire', 'inout'):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(' + identifier + r"|\d+'b[01])?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        cells[name.lstrip('\\')] = (master, connections)
    return inputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--endpoints', required=True, help='file of regular expressions on register names')
    args = parser.parse_args()
    patterns = []
    for line in open(args.endpoints):
        if line.strip() and not line.startswith('#'):
            patterns.append(line.strip())
    if not patterns:
        sys.exit('eco_cones: no endpoint in ' + args.endpoints)

    outputs = read_lef_outputs(args.lef)
    inputs, cells = read_netlist(args.netlist)
    for master, _ in cells.values():
        if master not in outputs:
            sys.exit('eco_cones: no LEF for ' + master)

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    endpoints = []
    for name, (master, connections) in sorted(cells.items()):
        if SEQUENTIAL.match(master) and any(re.fullmatch(rx, name) for rx in patterns):
            endpoints.append(name)
    for rx in patterns:
        if not any(re.fullmatch(rx, name) for name in endpoints):
            sys.exit('eco_cones: no register matches ' + rx)

    # CONES
    cone = {}
    boundary = {}
    pending = [cells[name][1]['D'] for name in endpoints]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'b[01]", net):
            boundary[net] = 'c:' + net[-1]
            continue
        if net in inputs:
            boundary[net] = 'p:' + net
            continue
        if net not in drivers:
            sys.exit('eco_cones: net %s has no driver' % net)
        name, pin = drivers[net]
        master, connections = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = 'q:%s:%s' % (name, pin)
            continue
        cone[name] = (master, connections)
        for other, other_net in connections.items():
            if other not in outputs[master]:
                pending.append(other_net)

    # TCL
    local = {}
    def reference(net):
        if net in boundary:
            return boundary[net]
        return 'n:' + local.setdefault(net, 'eco_net_%d' % len(local))

    with open(args.output, 'w') as out:
        out.write('# Written by flow/eco_cones.py from %s\n' % args.netlist)
        out.write('set eco_cells {\n')
        for index, (name, (master, connections)) in enumerate(sorted(cone.items())):
            pins = ' '.join('%s {%s}' % (pin, reference(net)) for pin, net in sorted(connections.items()))
            out.write('    {eco_cell_%d %s {%s}}\n' % (index, master, pins))
        out.write('}\n')
        out.write('set eco_endpoints {\n')
        for name in endpoints:
            out.write('    {{%s} D {%s}}\n' % (name, reference(cells[name][1]['D'])))
        out.write('}\n')
    masters = {}
    for master, _ in cone.values():
        masters[master] = masters.get(master, 0) + 1
    print('eco_cones: %d endpoints, %d cone cells, %d cone inputs' % (len(endpoints), len(cone), len(boundary)))


if __name__ == '__main__':
    main()
