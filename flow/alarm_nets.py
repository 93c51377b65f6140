#!/usr/bin/env python3
"""Find the nets of each lane's alarm compare that the off-kind clear needs, by their values in simulation.

The change turns each kind's clear into samples & old & (below clear level | set level zero). For every lane and
kind this looks for the clear condition, the flow's old alarm bit, the zero test of the class's set level (or the
four set-level bits where no such net is left) and the sample flag, straight or inverted, among the nets in the fan-in
of the lane's event flops. Every net found is written as a line of the plan: lane, kind, role, polarity, net, driver,
its master and its load count. A role that no net carries fails.
"""
import argparse
import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

print = functools.partial(print, flush=True)
MASK = eco_patch.MASK
KINDS = ['wander', 'drift', 'latency']


def bits_of(words, patterns):
    """Per-pattern integers from bit-sliced words, least significant first"""
    result = [0] * patterns
    for bit, word in enumerate(words):
        for pattern in range(patterns):
            if word >> pattern & 1:
                result[pattern] |= 1 << bit
    return result


def word_of(flags):
    value = 0
    for pattern, flag in enumerate(flags):
        if flag:
            value |= 1 << pattern
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('plan')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lanes', type=int, default=3)
    args = parser.parse_args()

    library = eco_patch.read_liberty(args.liberty)
    functions = eco_patch.functions_of(library)
    netlist = eco_patch.read_netlist(args.netlist, library)
    registers = {}
    for name in netlist.cells:
        if netlist.sequential(name):
            registers[name.split('$')[0]] = name
    simulator = eco_patch.Simulator(netlist, functions)
    patterns = eco_patch.WORDS

    def register_net(name):
        if name not in registers:
            sys.exit('alarm nets: no register %s in %s' % (name, args.netlist))
        net = netlist.cells[registers[name]][1].get('Q')
        if net is None:
            sys.exit('alarm nets: register %s has no Q net' % registers[name])
        return net

    def register_value(name):
        return simulator.value(register_net(name))

    plan = []
    failed = False
    for lane in range(args.lanes):
        prefix = 'gen_lane[%d].u_lane.' % lane
        bin_prefix = prefix + 'u_bin.'

        # Stage 9 of the lane's pipeline holds the sample flags, flow and class at the compare.
        klass = bits_of([register_value(prefix + 'stage_class[%d]' % (18 + bit)) for bit in range(2)], patterns)
        flow = bits_of([register_value(prefix + 'stage_flow[%d]' % (45 + bit)) for bit in range(5)], patterns)
        table = [register_value(bin_prefix + 'thresh_table[%d]' % bit) for bit in range(96)]

        ends = []
        for name, (master, connections) in netlist.cells.items():
            if name.startswith(bin_prefix + 'evt_word[') or name.startswith(bin_prefix + 'evt_push'):
                if 'D' in connections:
                    ends.append(connections['D'])
        if not ends:
            sys.exit('alarm nets: no event flops in lane %d' % lane)
        cone = sorted(eco_patch.fan_in(netlist, ends))
        values = {net: simulator.value(net) for net in cone}

        for kind in range(3):
            samples_net = register_net(prefix + 'stage_samples[%d]' % (27 + kind))
            samples = simulator.value(samples_net)
            alarm_bits = [register_value(bin_prefix + 'alarm_bits[%d]' % (3 * index + kind)) for index in range(32)]
            old = word_of(alarm_bits[flow[pattern]] >> pattern & 1 for pattern in range(patterns))
            bins = bits_of([register_value(bin_prefix + 'alarm_bin[%d]' % (5 * kind + bit)) for bit in range(4)], patterns)
            set_words = [bits_of(table[24 * c + 8 * kind:24 * c + 8 * kind + 4], patterns) for c in range(4)]
            clear_words = [bits_of(table[24 * c + 8 * kind + 4:24 * c + 8 * kind + 8], patterns) for c in range(4)]
            set_level = [set_words[klass[pattern]][pattern] for pattern in range(patterns)]
            clear_level = [clear_words[klass[pattern]][pattern] for pattern in range(patterns)]
            below = word_of(bins[pattern] < clear_level[pattern] for pattern in range(patterns))
            targets = [
                ('samples', samples),
                ('clear', samples & old & below),
                ('old', old),
                ('set_zero', word_of(level == 0 for level in set_level)),
            ]
            targets += [('set_level%d' % bit, word_of(level >> bit & 1 for level in set_level)) for bit in range(4)]

            found = {}
            for role, wanted in targets:
                for net in cone:
                    value = values[net]
                    if value == wanted:
                        found.setdefault(role, []).append(('+', net))
                    elif value == MASK ^ wanted:
                        found.setdefault(role, []).append(('-', net))
            found['samples'] = [('+', samples_net)] + [entry for entry in found.get('samples', [])
                                                       if entry[1] != samples_net]

            needed = ['clear', 'old', 'samples']
            needed += ['set_zero'] if 'set_zero' in found else ['set_level%d' % bit for bit in range(4)]
            for role in needed:
                if role not in found:
                    print('alarm nets: lane %d %s: no net carries %s' % (lane, KINDS[kind], role))
                    failed = True
                    continue
                for sense, net in found[role]:
                    driver = netlist.driver.get(net)
                    master = netlist.cells[driver[0]][0] if driver else 'port'
                    plan.append((lane, KINDS[kind], role, sense, net, '%s/%s' % driver if driver else '-', master,
                                 len(netlist.loads.get(net, []))))

    with open(args.plan, 'w') as stream:
        stream.write('# lane kind role polarity net driver master loads\n')
        for row in plan:
            stream.write('%d %s %s %s %s %s %s %d\n' % row)
    for row in plan:
        print('alarm nets: lane %d %-7s %-10s %s %-40s %-30s %-16s %d loads' % row)
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
