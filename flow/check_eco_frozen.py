#!/usr/bin/env python3
"""Hold an ECO layout to its base: the same macro placements, and every scan chain in the base's order.

The chains come from the scan check's listings (chain, position, flop). The flops named with --added may stand
anywhere in the ECO's chains, once each; every other flop must keep its chain and its order.
"""
import argparse
import re
import sys


def read_macros(path):
    macros = {}
    text = open(path).read()
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        sys.exit('eco frozen check: no COMPONENTS in ' + path)
    for entry in section.group(1).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        name, master = words[1], words[2]
        if not master.startswith('RM_'):
            continue
        place = re.search(r'\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        if not place:
            sys.exit('eco frozen check: macro %s has no placement in %s' % (name, path))
        macros[name] = (master,) + place.groups()
    if not macros:
        sys.exit('eco frozen check: no macro in ' + path)
    return macros


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            sys.exit('eco frozen check: %s line %d is not "chain position flop"' % (path, number))
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    if not chains:
        sys.exit('eco frozen check: no chain in ' + path)
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base_def')
    parser.add_argument('eco_def')
    parser.add_argument('base_chains')
    parser.add_argument('eco_chains')
    parser.add_argument('--added', nargs='*', default=[])
    args = parser.parse_args()

    failures = []

    # MACROS
    base_macros = read_macros(args.base_def)
    eco_macros = read_macros(args.eco_def)
    for name, place in sorted(base_macros.items()):
        if eco_macros.get(name) != place:
            failures.append('macro %s: %s in the base, %s in the ECO' % (name, place, eco_macros.get(name)))
    for name in sorted(set(eco_macros) - set(base_macros)):
        failures.append('macro %s is not in the base' % name)
    print('eco frozen check: %d macros compared' % len(base_macros))

    # SCAN ORDER
    base_chains = read_chains(args.base_chains)
    eco_chains = read_chains(args.eco_chains)
    if sorted(base_chains) != sorted(eco_chains):
        failures.append('chains %s in the base, %s in the ECO' % (sorted(base_chains), sorted(eco_chains)))
    added = set(args.added)
    found = {name: 0 for name in added}
    for chain in sorted(base_chains):
        kept = []
        for name in eco_chains.get(chain, []):
            if name in added:
                found[name] += 1
            else:
                kept.append(name)
        base = base_chains[chain]
        if kept != base:
            first = next((i for i, pair in enumerate(zip(base, kept)) if pair[0] != pair[1]), min(len(base), len(kept)))
            failures.append('chain %d: order differs from position %d (%d flops in the base, %d kept in the ECO)'
                            % (chain, first, len(base), len(kept)))
        else:
            print('eco frozen check: chain %d keeps its %d flops in order' % (chain, len(base)))
    for name, count in sorted(found.items()):
        if count != 1:
            failures.append('added flop %s stands %d times in the chains' % (name, count))

    for failure in failures:
        print('FAIL ' + failure)
    print('ECO FROZEN CHECK ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
