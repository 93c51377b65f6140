#!/usr/bin/env python3
"""Find the smallest patch that turns a base netlist into the function of a resynthesized one.

Both netlists are simulated on the same random register and port values. Every net of the new netlist in the
fan-out of the new registers is changed; any other net is unchanged and is taken from the base wherever a base
net carries the same values. Each changed net that a base net matches, with the new registers held at the base
behaviour, is a cut: the patch drives that base net with the new function and the base logic after it stays.
The earliest cuts that pass a simulation of the patched base against the new netlist are written as a Tcl file
for the ECO stage.
"""
import argparse
import functools
import random
import re
import sys
from collections import defaultdict

print = functools.partial(print, flush=True)

WORDS = 8192
BIT_PATTERNS = 3072
EXHAUSTIVE_INPUTS = 22
MASK = (1 << WORDS) - 1
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK', 'GCLK'}
SCAN_PINS = {'SCE', 'SCD'}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r'[{}]').search(text, index)
                depth += 1 if brace.group() == '{' else -1
                index = brace.end()
            body = text[start:index]
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) or \
                'state_function' in body or name.startswith('RM_')
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment.split('pin (')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[bus.end():bus.end() + 2000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression on the pin values, with MASK for inversion"""
    tokens = [token for token in re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\s+|.", text) if not token.isspace()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise ValueError('function not understood: ' + text)
            result = '(%s)' % inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'MASK'
        elif token == '!':
            result = '(MASK ^ %s)' % primary()
        elif re.fullmatch(r'[A-Za-z_]\w*', token):
            result = 'v[%r]' % token
        else:
            raise ValueError('function not understood: ' + text)
        while peek() == "'":
            take()
            result = '(MASK ^ %s)' % result
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = '(%s ^ %s)' % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            result = '(%s & %s)' % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = '(%s | %s)' % (result, conjunction())
        return result

    expression = disjunction()
    if peek() is not None:
        raise ValueError('function not understood: ' + text)
    return eval('lambda v, MASK=MASK: ' + expression)


# NETLIST
IDENTIFIER = r'(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def read_netlist(path, library):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit('eco patch: no module in ' + path)
    body = module.group(3)
    ports = {'input': set(), 'output': set()}
    for match in re.finditer(r'\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(' + IDENTIFIER + r')\s*;', body):
        name = match.group(4).strip().lstrip('\\')
        if match.group(2):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[match.group(1)].add('%s[%d]' % (name, bit))
        else:
            ports[match.group(1)].add(name)
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('eco patch: assign statements are not handled in ' + path)
    cells = {}
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + IDENTIFIER + r')\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
        if master in ('input', 'output', 'wire', 'inout'):
            continue
        if master not in library:
            sys.exit('eco patch: no Liberty cell %s in %s' % (master, path))
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(' + IDENTIFIER + r"|\d+'b[01])?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        cells[name] = (master, connections)
    return Netlist(cells, ports, library)


class Netlist:
    def __init__(self, cells, ports, library):
        self.cells = cells
        self.ports = ports
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in cells.items():
            pins = library[master]['pins']
            for pin, net in connections.items():
                if pins.get(pin, ('input',))[0] == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.library[self.cells[name][0]]['sequential']

    def source_name(self, net):
        """Registers, ports and constants by a name that both netlists share"""
        if re.fullmatch(r"\d+'b[01]", net):
            return 'c:' + net[-1]
        if net in self.ports['input']:
            return 'p:' + net
        if net in self.driver:
            name, pin = self.driver[net]
            if self.sequential(name):
                return 'q:%s:%s' % (name, pin)
        return None


BUS_WIDTH = {}
BUS_COLUMNS = {}


def bus_of(source):
    """A source's register or port word and its bit"""
    name = source[2:]
    if source.startswith('q:'):
        name = name.rsplit(':', 1)[0].split('$')[0]
    match = re.fullmatch(r'(.*)\[(\d+)\]', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def word_columns(bus, pattern_seed):
    """Values of a whole word at once: zero, all ones, small positive and negative numbers, a sign-extended
    number, one bit, or random bits, so that carries run far and wide compares come true"""
    key = (bus, pattern_seed)
    if key in BUS_COLUMNS:
        return BUS_COLUMNS[key]
    width = BUS_WIDTH.get(bus, 1)
    generator = random.Random(bus + '/word' + pattern_seed)
    top = (1 << width) - 1
    columns = [0] * width
    for pattern in range(WORDS - BIT_PATTERNS):
        mode = generator.randrange(8)
        if mode == 0:
            value = 0
        elif mode == 1:
            value = top
        elif mode == 2:
            value = generator.getrandbits(generator.randrange(1, 9))
        elif mode == 3:
            value = (-1 - generator.getrandbits(generator.randrange(1, 9))) & top
        elif mode == 4:
            low = generator.randrange(1, width + 1)
            value = generator.getrandbits(low)
            if value >> (low - 1) & 1:
                value |= top & ~((1 << low) - 1)
        elif mode == 5:
            value = 1 << generator.randrange(width)
        else:
            value = generator.getrandbits(width)
        value &= top
        bit = 0
        while value:
            if value & 1:
                columns[bit] |= 1 << pattern
            value >>= 1
            bit += 1
    BUS_COLUMNS[key] = columns
    return columns


def source_value(name, pattern_seed, overrides):
    if name in overrides:
        return overrides[name]
    if name == 'c:0':
        return 0
    if name == 'c:1':
        return MASK
    generator = random.Random(name + pattern_seed)
    # Bit patterns at one-probabilities of 1/2, 7/8 and 1/8, so that wide ANDs and ORs of register bits are seen
    # both ways, then word patterns.
    third = BIT_PATTERNS // 3
    value = generator.getrandbits(third)
    dense = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
    sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    value |= dense << third
    value |= sparse << (2 * third)
    bus, bit = bus_of(name)
    columns = word_columns(bus, pattern_seed)
    if bit < len(columns):
        value |= columns[bit] << BIT_PATTERNS
    return value


class Simulator:
    def __init__(self, netlist, functions, seed='', overrides=None, mask=MASK):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.overrides = overrides or {}
        self.mask = mask
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if len(stack) > 2 * len(self.netlist.cells) + 10:
                sys.exit('eco patch: a combinational loop through %s' % current)
            source = self.netlist.source_name(current)
            if source is not None:
                self.values[current] = source_value(source, self.seed, self.overrides)
                stack.pop()
                continue
            if current not in self.netlist.driver:
                # An undriven net (an unconnected output of the base) reads as zero and is never matched.
                self.values[current] = None
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = {}
            missing = []
            for other, other_net in connections.items():
                if other_net == current:
                    continue
                if other_net in self.values:
                    inputs[other] = self.values[other_net]
                else:
                    missing.append(other_net)
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(master, pin)]
            if any(value is None for value in inputs.values()):
                self.values[current] = None
            else:
                self.values[current] = function(inputs, self.mask) & self.mask
            stack.pop()
        return self.values[net]


def functions_of(library):
    functions = {}
    for master, cell in library.items():
        if cell['sequential']:
            continue
        for pin, (direction, function) in cell['pins'].items():
            if direction == 'output':
                if function is None:
                    sys.exit('eco patch: output %s of %s has no function' % (pin, master))
                functions[(master, pin)] = compile_function(function)
    return functions


def endpoint_pins(netlist):
    """Inputs of registers, memories and clock gates, and the output ports, by shared names"""
    pins = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.sequential(name):
            continue
        directions = netlist.library[master]['pins']
        for pin, net in connections.items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or directions.get(pin, ('input',))[0] == 'output':
                continue
            pins['%s/%s' % (name, pin)] = net
    for port in netlist.ports['output']:
        pins['port/' + port] = port
    return pins


def fan_in(netlist, nets):
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.source_name(net) is not None or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        for pin, other in netlist.cells[name][1].items():
            if other != net and netlist.library[netlist.cells[name][0]]['pins'][pin][0] != 'output':
                pending.append(other)
    return seen


def fan_out(netlist, nets):
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.loads.get(net, []):
            if netlist.sequential(name):
                continue
            master, connections = netlist.cells[name]
            for pin, other in connections.items():
                if netlist.library[master]['pins'][pin][0] == 'output':
                    pending.append(other)
    return seen


def support_of(netlist, memo, net):
    """The registers and ports in a net's fan-in"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.source_name(current)
        if source is not None or current not in netlist.driver:
            memo[current] = frozenset([source]) if source and not source.startswith('c:') else frozenset()
            stack.pop()
            continue
        name, _ = netlist.driver[current]
        master, connections = netlist.cells[name]
        inputs = [other for pin, other in connections.items()
                  if other != current and netlist.library[master]['pins'][pin][0] != 'output']
        missing = [other for other in inputs if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*[memo[other] for other in inputs])
        stack.pop()
    return memo[net]


def topological(netlist, nets):
    order = []
    placed = set()
    for start in sorted(nets):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in placed:
                continue
            if expanded:
                placed.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            if netlist.source_name(net) is None and net in netlist.driver:
                name, _ = netlist.driver[net]
                master, connections = netlist.cells[name]
                for pin, other in connections.items():
                    if other != net and other in nets and other not in placed:
                        stack.append((other, False))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base', help='the base netlist that the patch edits')
    parser.add_argument('new', help='the resynthesized netlist of the changed RTL')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--new-register', action='append', required=True, help='a register that only the new netlist has')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--buffer', default='sg13g2_buf_1')
    parser.add_argument('--twin-pins', nargs='*', default=['RESET_B'],
                        help='pins of a new register that the layout stage connects as its neighbour\'s')
    parser.add_argument('--skip', action='append', default=[], help='endpoint pins left out, as regular expressions')
    parser.add_argument('--attempts', type=int, default=200, help='sets of cuts tried before the patch is refused')
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    functions = functions_of(library)
    base = read_netlist(args.base, library)
    new = read_netlist(args.new, library)
    for netlist in (base, new):
        sources = ['p:' + port for port in netlist.ports['input']]
        sources += ['q:%s:Q' % name for name in netlist.cells if netlist.sequential(name)]
        for source in sources:
            bus, bit = bus_of(source)
            BUS_WIDTH[bus] = max(BUS_WIDTH.get(bus, 1), bit + 1)

    new_registers = {}
    for name in args.new_register:
        if name not in new.cells:
            sys.exit('eco patch: new register %s is not in %s' % (name, args.new))
        if name in base.cells:
            sys.exit('eco patch: new register %s is in the base already' % name)
        new_registers[name] = True
    new_sources = {}
    for name in new_registers:
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if library[master]['pins'][pin][0] == 'output':
                new_sources['q:%s:%s' % (name, pin)] = net

    # ENDPOINTS
    base_pins = endpoint_pins(base)
    new_pins = endpoint_pins(new)
    shared = sorted(pin for pin in set(base_pins) & set(new_pins) if not any(re.fullmatch(rx, pin) for rx in args.skip))
    registers_base = {pin.split('/')[0] for pin in base_pins}
    registers_new = {pin.split('/')[0] for pin in new_pins}
    only_new = sorted(registers_new - registers_base - set(new_registers) - {'port'})
    only_base = sorted(registers_base - registers_new - {'port'})
    if only_new or only_base:
        sys.exit('eco patch: registers differ beyond the new ones: %s / %s' % (only_new[:5], only_base[:5]))

    # A new register held at either value may give the base behaviour at some nets (the truncate bit of the
    # drift update at 1, and a read of its word at 0), so both are matched.
    base_sim = Simulator(base, functions)
    held_sims = [Simulator(new, functions, overrides={source: level for source in new_sources}) for level in (MASK, 0)]
    free_sim = Simulator(new, functions)

    changed = fan_out(new, list(new_sources.values()))
    for pin in shared:
        if new_pins[pin] not in changed and base_sim.value(base_pins[pin]) != free_sim.value(new_pins[pin]):
            sys.exit('eco patch: %s differs between the base and the new netlist outside the change' % pin)
    changed_pins = [pin for pin in shared if new_pins[pin] in changed]
    changed_pins += [pin for pin in new_pins if pin.split('/')[0] in new_registers]
    changed_set = set(changed_pins)
    print('eco patch: %d endpoint pins compared, %d in the fan-out of the new registers' % (len(shared), len(changed_pins)))

    # MATCHING
    cone = fan_in(new, [new_pins[pin] for pin in changed_pins])
    base_cone = fan_in(base, [base_pins[pin] for pin in changed_pins if pin in base_pins])
    by_value = defaultdict(list)
    for net in set(base.driver) | {net for pin in base_pins.values() for net in [pin]}:
        value = base_sim.value(net)
        if value is not None:
            by_value[value].append(net)

    def is_root(net, value):
        if net not in base.driver or base.sequential(base.driver[net][0]):
            return False
        name, pin = base.driver[net]
        for other_pin, other in base.cells[name][1].items():
            if other != net and base.library[base.cells[name][0]]['pins'][other_pin][0] != 'output':
                other_value = base_sim.value(other)
                if other_value == value or other_value == (MASK ^ value if value is not None else None):
                    return False
        return True

    def prefer(nets):
        return sorted(nets, key=lambda net: (net not in base.driver or not base.sequential(base.driver[net][0]), len(net), net))

    # Equal values on the patterns are taken as a match only between nets of the same registers and ports,
    # since a rare function (a wide AND, say) can read as constant on every pattern in both netlists.
    new_support = {}
    base_support = {}
    new_register_sources = frozenset(new_sources)

    def same_support(net, other):
        return support_of(new, new_support, net) - new_register_sources == support_of(base, base_support, other)

    # Where the fan-in holds few enough registers and ports, a match is checked on every combination of them.
    def exhaustive(net, other, inverse, held):
        support = sorted(support_of(base, base_support, other))
        if len(support) > EXHAUSTIVE_INPUTS:
            return True
        rows = 1 << len(support)
        mask = (1 << rows) - 1
        columns = {}
        for index, source in enumerate(support):
            block = (1 << (1 << index)) - 1
            pattern = block << (1 << index)
            period = 1 << (index + 1)
            column = pattern
            while period < rows:
                column |= column << period
                period *= 2
            columns[source] = column & mask
        new_overrides = dict(columns)
        for source in new_sources:
            new_overrides[source] = mask if held else 0
        new_value = Simulator(new, functions, overrides=new_overrides, mask=mask).value(net)
        base_value = Simulator(base, functions, overrides=columns, mask=mask).value(other)
        return new_value == (base_value ^ mask if inverse else base_value)

    unchanged_match = {}
    cut_match = {}
    for net in cone:
        if new.source_name(net) is not None and net not in changed:
            continue
        if net not in changed:
            value = free_sim.value(net)
            candidates = [('b', other) for other in prefer(by_value.get(value, []))
                          if same_support(net, other) and exhaustive(net, other, False, False)]
            candidates += [('i', other) for other in prefer(by_value.get(MASK ^ value, []))
                           if same_support(net, other) and exhaustive(net, other, True, False)]
            if candidates:
                unchanged_match[net] = candidates
        else:
            for held, held_sim in zip((True, False), held_sims):
                value = held_sim.value(net)
                if value in (0, MASK):
                    continue
                roots = [other for other in by_value.get(value, []) if other in base_cone and is_root(other, value)
                         and same_support(net, other) and exhaustive(net, other, False, held)]
                inverse_roots = [other for other in by_value.get(MASK ^ value, []) if other in base_cone
                                 and is_root(other, MASK ^ value) and same_support(net, other)
                                 and exhaustive(net, other, True, held)]
                if roots or inverse_roots:
                    cut_match[net] = (sorted(roots), sorted(inverse_roots))
                    break

    changed_cone = [net for net in cone if net in changed]
    order = topological(new, set(changed_cone))
    print('eco patch: %d changed nets in the cones, %d with a base match' % (len(changed_cone), len(cut_match)))

    # CUTS
    def base_root(net):
        while net in base.driver and not base.sequential(base.driver[net][0]):
            name, _ = base.driver[net]
            master, connections = base.cells[name]
            inputs = [other for pin, other in connections.items() if library[master]['pins'][pin][0] != 'output']
            if len(inputs) == 1 and base_sim.value(inputs[0]) == base_sim.value(net):
                net = inputs[0]
            else:
                break
        return net

    def frontier(excluded):
        """Matched changed nets that some path from a new register reaches before any other cut; changed
        endpoints that no cut covers are cut at their own base net"""
        covered = {}
        cuts = []
        for net in order:
            fan_in_changed = []
            if new.source_name(net) is None and net in new.driver:
                name, _ = new.driver[net]
                master, connections = new.cells[name]
                fan_in_changed = [other for pin, other in connections.items()
                                  if library[master]['pins'][pin][0] != 'output' and other in changed]
            upstream = bool(fan_in_changed) and all(covered.get(other, False) for other in fan_in_changed)
            usable = net in cut_match and net not in excluded
            if usable and not upstream:
                cuts.append(net)
            covered[net] = upstream or usable
        forced = defaultdict(set)
        for pin in changed_pins:
            if pin in base_pins and not covered.get(new_pins[pin], False):
                forced[new_pins[pin]].add(base_root(base_pins[pin]))
        for net, roots in forced.items():
            cut_match[net] = (sorted(roots), [])
            if net not in cuts:
                cuts.append(net)
        return cuts

    def build_patch(cuts):
        # A base net after a cut carries the new function, so it can't stand for an unchanged net.
        roots = [root for net in cuts for root in cut_match[net][0] + cut_match[net][1]]
        forbidden = fan_out(base, roots)
        local = {}
        patch = []
        cut_set = set(cuts)
        made = set()
        references = {}

        def reference(net):
            if net in references:
                return references[net]
            source = new.source_name(net)
            if source is not None:
                references[net] = source
                return source
            usable = [pair for pair in unchanged_match.get(net, []) if pair[1] not in forbidden] if net not in changed else []
            if usable:
                kind, base_net = usable[0]
                if kind == 'b':
                    references[net] = 'b:' + base_net
                    return references[net]
                inverted = 'n:eco_net_%d' % len(local)
                local[net + '!'] = inverted
                patch.append((args.inverter, {'A': 'b:' + base_net, 'Y': inverted}))
                references[net] = inverted
                return inverted
            references[net] = 'n:eco_net_%d' % len(local)
            local[net] = references[net]
            copy(net)
            return references[net]

        def copy(net):
            if net in made:
                return
            made.add(net)
            if net not in new.driver:
                sys.exit('eco patch: net %s of the new netlist has no driver' % net)
            name, out_pin = new.driver[net]
            master, connections = new.cells[name]
            pins = {}
            for pin, other in connections.items():
                if other == net:
                    pins[pin] = references[net]
                else:
                    pins[pin] = reference(other)
            patch.append((master, pins))

        # The first base root of a cut is driven by the patch's own cell, further ones through a buffer or an
        # inverter.
        drives = []
        for net in cuts:
            roots, inverse_roots = cut_match[net]
            if roots:
                references[net] = 'b:' + roots[0]
                roots = roots[1:]
            else:
                references[net] = 'n:eco_net_%d' % len(local)
                local[net] = references[net]
            copy(net)
            for root in roots:
                drives.append((root, args.buffer, references[net]))
            for root in inverse_roots:
                drives.append((root, args.inverter, references[net]))
        new_pins_driven = []
        for name in sorted(new_registers):
            master, connections = new.cells[name]
            for pin, net in sorted(connections.items()):
                if pin in CLOCK_PINS or pin in args.twin_pins or library[master]['pins'][pin][0] == 'output':
                    continue
                new_pins_driven.append((name, pin, reference(net)))
        return patch, drives, new_pins_driven

    def patched_values(patch, drives, new_pins_driven):
        """The base with each driven root cut from its old driver and fed by the patch, simulated with the new
        registers free"""
        cells = dict(base.cells)
        library_pins = lambda master: library[master]['pins']
        old_drivers = set()
        for root in [root for root, _, _ in drives] + [pins[pin][2:] for _, pins in patch for pin in pins
                                                       if library_pins(_)[pin][0] == 'output' and pins[pin].startswith('b:')]:
            old_drivers.add(base.driver[root][0])
        for name in old_drivers:
            master, connections = cells[name]
            cells[name] = (master, {pin: (net if library_pins(master)[pin][0] != 'output' else 'eco_cut_' + net)
                                    for pin, net in connections.items()})
        for index, (master, pins) in enumerate(patch):
            connections = {pin: net_of(reference) for pin, reference in pins.items()}
            cells['eco_cell_%d' % index] = (master, connections)
        for index, (root, master, source) in enumerate(drives):
            output = 'X' if master == args.buffer else 'Y'
            cells['eco_drive_%d' % index] = (master, {'A': net_of(source), output: root})
        for name in new_registers:
            master = new.cells[name][0]
            connections = {pin: net for pin, net in new.cells[name][1].items() if library_pins(master)[pin][0] == 'output'}
            for register, pin, reference in new_pins_driven:
                if register == name:
                    connections[pin] = net_of(reference)
            cells[name] = (master, connections)
        return Netlist(cells, base.ports, library), old_drivers

    def net_of(reference):
        kind, name = reference[0], reference[2:]
        if kind == 'b':
            return name
        if kind == 'n':
            return name
        if kind == 'q':
            register, pin = name.rsplit(':', 1)
            if register in new_registers:
                return new.cells[register][1][pin]
            return base.cells[register][1][pin] if register in base.cells else name
        if kind == 'p':
            return name
        if kind == 'c':
            return "1'b" + name
        sys.exit('eco patch: reference %s not handled' % reference)

    def sweep(netlist, old_drivers):
        """Base cells left without loads, back to registers and ports, as the layout stage removes them"""
        loads = defaultdict(int)
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                if library[master]['pins'][pin][0] != 'output':
                    loads[net] += 1
        outputs = set(netlist.ports['output'])
        removed = set()
        pending = sorted(old_drivers)
        while pending:
            name = pending.pop()
            if name in removed or name.startswith('eco_') or name in new_registers:
                continue
            master, connections = netlist.cells[name]
            if library[master]['sequential']:
                continue
            used = [net for pin, net in connections.items()
                    if library[master]['pins'][pin][0] == 'output' and (loads[net] or net in outputs)]
            if used:
                continue
            removed.add(name)
            for pin, net in connections.items():
                if library[master]['pins'][pin][0] != 'output':
                    loads[net] -= 1
                    if loads[net] == 0 and net in netlist.driver:
                        pending.append(netlist.driver[net][0])
        return removed

    def check(patch, drives, new_pins_driven):
        netlist, old_drivers = patched_values(patch, drives, new_pins_driven)
        patched_sim = Simulator(netlist, functions)
        driven = [net_of(pins[pin]) for master, pins in patch for pin in pins
                  if library[master]['pins'][pin][0] == 'output'] + [root for root, _, _ in drives]
        affected = fan_out(netlist, driven)
        bad = []
        for pin in shared:
            if pin in changed_set or base_pins[pin] in affected:
                if patched_sim.value(base_pins[pin]) != free_sim.value(new_pins[pin]):
                    bad.append(pin)
        for register, pin, reference in new_pins_driven:
            if patched_sim.value(net_of(reference)) != free_sim.value(new.cells[register][1][pin]):
                bad.append('%s/%s' % (register, pin))
        return netlist, old_drivers, bad

    excluded = set()
    for attempt in range(args.attempts):
        cuts = frontier(excluded)
        patch, drives, new_pins_driven = build_patch(cuts)
        netlist, old_drivers, bad = check(patch, drives, new_pins_driven)
        print('eco patch: attempt %d, %d cuts, %d patch cells, %d drives, %d endpoint pins wrong'
              % (attempt, len(cuts), len(patch), len(drives), len(bad)))
        if not bad:
            break
        wrong = fan_in(netlist, [base_pins[pin] for pin in bad if pin in base_pins])
        blamed = [cut for cut in cuts if any(root in wrong for root in cut_match[cut][0] + cut_match[cut][1])]
        if not blamed:
            sys.exit('eco patch: %d endpoint pins wrong with no cut to blame, first %s' % (len(bad), bad[0]))
        excluded.update(blamed)
    else:
        sys.exit('eco patch: no passing cut in %d attempts' % args.attempts)

    removed = sweep(netlist, old_drivers)
    removed_base = sorted(name for name in removed if name in base.cells)
    print('eco patch: %d cuts, %d base cells removed, %d cells added' % (len(cuts), len(removed_base), len(patch) + len(drives)))

    # TCL
    with open(args.output, 'w') as out:
        out.write('# Written by flow/eco_patch.py from %s and %s\n' % (args.base, args.new))
        for net in cuts:
            roots, inverse_roots = cut_match[net]
            out.write('# cut %s: base %s\n' % (net, ' '.join(roots + ['!' + root for root in inverse_roots])))
        for name in removed_base:
            out.write('# removed %s %s\n' % (name, base.cells[name][0]))
        out.write('set eco_cells {\n')
        for index, (master, pins) in enumerate(patch):
            text = ' '.join('%s {%s}' % (pin, reference) for pin, reference in sorted(pins.items()))
            out.write('    {eco_cell_%d %s {%s}}\n' % (index, master, text))
        out.write('}\n')
        out.write('set eco_drives {\n')
        for index, (root, master, source) in enumerate(drives):
            output = 'X' if master == args.buffer else 'Y'
            out.write('    {eco_drive_%d %s {%s} %s {%s}}\n' % (index, master, root, output, source))
        out.write('}\n')
        out.write('set eco_new_pins {\n')
        for register, pin, reference in new_pins_driven:
            out.write('    {{%s} %s {%s}}\n' % (register, pin, reference))
        out.write('}\n')
        out.write('set eco_removed_count %d\n' % len(removed_base))


if __name__ == '__main__':
    main()
