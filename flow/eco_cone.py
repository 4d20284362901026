#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
SCORE_BITS = 17

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).strip() if function else None)
            cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r'^\s*assign\b', text, re.M):
        sys.exit(f'{path}: assign statements are not read')
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        instances[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    return instances


def python_expression(function):
    expression = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b1\b', 'MASK', expression)


class Logic:
    """Bit-parallel values of every net, WIDTH patterns at once."""

    def __init__(self, instances, liberty):
        self.instances = instances
        self.liberty = liberty
        self.gates = {}
        self.sources = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = liberty.get(master)
            if cell is None:
                if pins:
                    sys.exit(f'{name}: no Liberty cell {master}')
                continue
            for pin, net in pins.items():
                direction, function = cell.get(pin, (None, None))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                    if function in ('0', '1'):
                        self.sources[net] = MASK if function == '1' else 0
                    elif function is None or 'IQ' in function:
                        self.sources[net] = None
                    else:
                        self.gates[net] = (name, compile(python_expression(function), master, 'eval'))
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((name, pin))

    def evaluate(self, given, rng):
        value = {"1'b0": 0, "1'b1": MASK}
        for net, constant in self.sources.items():
            value[net] = constant if constant is not None else rng.getrandbits(WIDTH)
        value.update(given)
        for net in self.gates:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in value:
                    stack.pop()
                    continue
                if top not in self.gates:
                    value[top] = rng.getrandbits(WIDTH)
                    stack.pop()
                    continue
                name, code = self.gates[top]
                master, pins = self.instances[name]
                inputs = [pin for pin, (direction, _) in self.liberty[master].items() if direction == 'input' and pin in pins]
                waiting = [pins[pin] for pin in inputs if pins[pin] not in value]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {pin: value[pins[pin]] for pin in inputs}
                scope['MASK'] = MASK
                value[top] = eval(code, scope) & MASK
                stack.pop()
        return value


def register_output(instances, name):
    """QN net of a register of the RTL (flops of this kit with scan have only QN)."""
    prefix = '\\' + name + '$'
    found = [pins['QN'] for instance, (master, pins) in instances.items() if instance.startswith(prefix) and 'QN' in pins]
    if len(found) != 1:
        sys.exit(f'register {name}: {len(found)} flops found')
    return found[0]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_rank(lag, column):
    line = abs(lag - 2)
    pixel = abs(column - 2)
    return line + pixel + (1 if line == 2 or pixel == 2 else 0)


def columns(words, count):
    return [sum(((words[bit] >> k) & 1) << bit for bit in range(count)) for k in range(WIDTH)]


def rows(values, count):
    return [sum(((values[k] >> bit) & 1) << k for k in range(WIDTH)) for bit in range(count)]


def patterns(rng):
    """Register values with score and peak equal in a third of the patterns and small scores often."""
    g_values, negative, peak, index, lag, column, peak_lag, peak_column = ([] for _ in range(8))
    for k in range(WIDTH):
        kind = k % 6
        g_value = 0 if kind == 0 else rng.getrandbits(16) if kind < 4 else rng.getrandbits(3)
        sign = rng.getrandbits(1)
        score = (-g_value if sign else g_value) & 0x1ffff
        if kind in (0, 2, 4):
            peak_value = score
        elif kind == 5:
            peak_value = (score + rng.choice((-1, 1))) & 0x1ffff
        else:
            peak_value = rng.getrandbits(17)
        lag_value = rng.randrange(5)
        column_value = rng.randrange(5)
        g_values.append(g_value)
        negative.append(sign)
        peak.append(peak_value)
        index.append(0 if rng.randrange(8) == 0 else 5 * lag_value + column_value)
        lag.append(lag_value)
        column.append(column_value)
        peak_lag.append(rng.randrange(5))
        peak_column.append(rng.randrange(5))
    return g_values, negative, peak, index, lag, column, peak_lag, peak_column


def terms(logic, instances, rng):
    """Register values as nets, and the rule's terms pattern by pattern."""
    g_values, negative, peak, index, lag, column, peak_lag, peak_column = patterns(rng)
    registers = {
        'g': ('u_correlator.u_normalizer.g_output_register.s7_g[%d]', 16, g_values),
        'peak': ('u_correlator.peak_score[%d]', SCORE_BITS, peak),
        'peak_lag': ('u_correlator.peak_lag[%d]', 3, peak_lag),
        'peak_column': ('u_correlator.peak_column[%d]', 3, peak_column),
    }
    side = [(lag[k] << 3 | column[k]) | (index[k] << 6) | (negative[k] << 13) for k in range(WIDTH)]
    registers['side'] = ('u_correlator.norm_side[7][%d]', 14, side)
    given = {}
    nets = {}
    for key, (pattern, count, values) in registers.items():
        words = rows(values, count)
        nets[key] = []
        for bit in range(count):
            net = register_output(instances, pattern % bit)
            given[net] = (~words[bit]) & MASK
            nets[key].append(net)
    score = [((-g if n else g) & 0x1ffff) for g, n in zip(g_values, negative)]
    first = [i == 0 for i in index]
    greater = [signed(s, 17) > signed(p, 17) for s, p in zip(score, peak)]
    tie = [s == p and shift_rank(l, c) < shift_rank(pl, pc)
           for s, p, l, c, pl, pc in zip(score, peak, lag, column, peak_lag, peak_column)]
    bits = lambda flags: sum(int(flag) << k for k, flag in enumerate(flags))
    rule = {
        'score': rows(score, SCORE_BITS),
        'first': bits(first),
        'better_1_0': bits([f or g for f, g in zip(first, greater)]),
        'better_1_1': bits([f or g or t for f, g, t in zip(first, greater, tie)]),
        'tie': bits(tie),
    }
    return given, nets, rule


def nets_with(value, signature):
    same = [net for net, word in value.items() if word == signature]
    inverse = [net for net, word in value.items() if word == (~signature) & MASK]
    return same, inverse


def find(arguments):
    liberty = read_liberty([line.strip() for line in open(arguments.libs) if line.strip()])
    instances = read_netlist(arguments.netlist)
    logic = Logic(instances, liberty)
    rng = random.Random(arguments.seed)
    given, nets, rule = terms(logic, instances, rng)
    value = logic.evaluate(given, rng)

    # select of the peak registers, an OR of the first-shift term and the compare
    same, inverse = nets_with(value, rule['better_1_0'])
    drivers = [net for net in same if instances[logic.driver[net][0]][0].startswith('OR2x')]
    if len(drivers) != 1:
        sys.exit(f'select of the peak registers: {len(drivers)} OR2 drivers among {same}')
    select = drivers[0]
    or_cell, _ = logic.driver[select]
    first_pins = [pin for pin, net in instances[or_cell][1].items() if value.get(net) == rule['first'] and pin != 'Y']
    if len(first_pins) != 1:
        sys.exit(f'{or_cell}: no single input carries the first-shift term')
    first_pin = first_pins[0]
    first_net = instances[or_cell][1][first_pin]

    side = nets['side']
    ports = {
        'score_first': first_net,
        'score_negative_n': side[13],
        **{f'magnitude_n[{bit}]': nets['g'][bit] for bit in range(16)},
        **{f'peak_score_n[{bit}]': nets['peak'][bit] for bit in range(SCORE_BITS)},
        **{f'score_column_n[{bit}]': side[bit] for bit in range(3)},
        **{f'score_lag_n[{bit}]': side[3 + bit] for bit in range(3)},
        **{f'peak_lag_n[{bit}]': nets['peak_lag'][bit] for bit in range(3)},
        **{f'peak_column_n[{bit}]': nets['peak_column'][bit] for bit in range(3)},
    }
    with open(arguments.patch, 'w') as handle:
        handle.write(PATCH)
    with open(arguments.map, 'w') as handle:
        handle.write('# written by flow/eco_cone.py from the routed netlist\n')
        handle.write(f'takeover\t{or_cell}\t{first_pin}\t{first_net}\tscore_first_or_tie\n')
        for port, net in ports.items():
            handle.write(f'port\t{port}\t{net}\n')
    print(f'select {select} from {or_cell}, first-shift term {first_net} on pin {first_pin}')


def register_output_instance(instances, name):
    prefix = '\\' + name + '$'
    found = [instance for instance in instances if instance.startswith(prefix)]
    if len(found) != 1:
        sys.exit(f'register {name}: {len(found)} flops found')
    return found[0]


def check(arguments):
    liberty = read_liberty([line.strip() for line in open(arguments.libs) if line.strip()])
    instances = read_netlist(arguments.netlist)
    patch = read_netlist(arguments.patch_netlist)
    mapping = {}
    takeover = None
    for line in open(arguments.map):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'takeover':
            takeover = fields[1:]
        elif fields[0] == 'port':
            mapping[fields[1]] = fields[2]
    or_cell, first_pin, _, output_port = takeover
    mapping[output_port] = 'eco_check_' + output_port
    merged = dict(instances)
    for name, (master, pins) in patch.items():
        merged['eco_check_' + name] = (master, {pin: mapping.get(net, 'eco_check_' + net) for pin, net in pins.items()})
    master, pins = merged[or_cell]
    merged[or_cell] = (master, dict(pins, **{first_pin: mapping[output_port]}))
    select = pins['Y']
    logic = Logic(merged, liberty)
    failed = 0
    for seed in range(arguments.rounds):
        rng = random.Random(seed)
        given, _, rule = terms(logic, merged, rng)
        value = logic.evaluate(given, rng)
        wrong = value[select] ^ rule['better_1_1']
        failed += bin(wrong).count('1')
    total = arguments.rounds * WIDTH
    print(f'patched select against the rule: {total - failed} of {total} patterns agree')
    if failed:
        sys.exit(1)


PATCH = """module ccd_peak_tie_patch (
  input  logic        score_first,
  input  logic        score_negative_n,
  input  logic [15:0] magnitude_n,
  input  logic [16:0] peak_score_n,
  input  logic [2:0]  score_lag_n,
  input  logic [2:0]  score_column_n,
  input  logic [2:0]  peak_lag_n,
  input  logic [2:0]  peak_column_n,
  output logic        score_first_or_tie
);

  function automatic logic [2:0] shift_rank(input logic [2:0] lag, input logic [2:0] column);
    logic [2:0] line_distance;
    logic [2:0] pixel_distance;
    logic       outer_ring;
    line_distance = (lag > 3'd2) ? lag - 3'd2 : 3'd2 - lag;
    pixel_distance = (column > 3'd2) ? column - 3'd2 : 3'd2 - column;
    outer_ring = (line_distance == 3'd2) || (pixel_distance == 3'd2);
    return line_distance + pixel_distance + {2'b00, outer_ring};
  endfunction

  logic [16:0] magnitude;
  logic [16:0] peak_score;
  logic [16:0] carry;
  logic        positive_equal;
  logic        negative_equal;
  logic        score_equal;
  logic        nearer;

  assign magnitude = {1'b0, ~magnitude_n};
  assign peak_score = ~peak_score_n;

  // the score equals the peak, compared from the registers without the score's negation
  // -g equals the peak exactly when g + peak is 0 modulo 2^17, that is when every bit's half sum equals the
  // carry from the bit below, which is then the OR of the two bits below
  assign carry = {magnitude[15:0] | peak_score[15:0], 1'b0};
  assign positive_equal = (magnitude == peak_score);
  assign negative_equal = ((magnitude ^ peak_score) == carry);
  assign score_equal = score_negative_n ? positive_equal : negative_equal;

  assign nearer = shift_rank(~score_lag_n, ~score_column_n) < shift_rank(~peak_lag_n, ~peak_column_n);
  assign score_first_or_tie = score_first || (score_equal && nearer);

endmodule
"""


def script(arguments):
    """Cells and connections of the synthesized patch as Tcl lists for the layout's ECO stage."""
    patch = read_netlist(arguments.patch_netlist)
    mapping = {}
    takeover = None
    for line in open(arguments.map):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'takeover':
            takeover = fields[1:]
        elif fields[0] == 'port':
            mapping[fields[1]] = fields[2]
    or_cell, first_pin, first_net, output_port = takeover
    internal = {}
    uses = {}
    for master, pins in patch.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1

    def net_name(net):
        if net in mapping:
            return mapping[net]
        if net == output_port:
            return arguments.prefix + 'first_or_tie'
        if net not in internal:
            internal[net] = f'{arguments.prefix}n{len(internal) + 1}'
        return internal[net]

    with open(arguments.tcl, 'w') as handle:
        handle.write('# written by flow/eco_cone.py from the synthesized patch and the routed netlist\n')
        handle.write('set patch_cells {\n')
        for number, (name, (master, pins)) in enumerate(sorted(patch.items(), key=lambda item: natural(item[0]))):
            # an output that nothing reads, such as an unused carry, stays open
            used = [(pin, net) for pin, net in sorted(pins.items()) if uses[net] > 1 or net in mapping or net == output_port]
            connections = ' '.join(f'{pin} {net_name(net)}' for pin, net in used)
            handle.write(f'    {{{arguments.prefix}c{number + 1} {master} {{{connections}}}}}\n')
        handle.write('}\n')
        handle.write(f'set patch_takeover {{{or_cell} {first_pin} {first_net} {arguments.prefix}first_or_tie}}\n')
    print(f'{len(patch)} cells, {len(internal) + 1} new nets')


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=('find', 'check', 'script'))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--libs', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--patch')
    parser.add_argument('--patch-netlist')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=8)
    parser.add_argument('--tcl')
    parser.add_argument('--prefix', default='eco_tie_')
    arguments = parser.parse_args()
    {'find': find, 'check': check, 'script': script}[arguments.step](arguments)


if __name__ == '__main__':
    main()
