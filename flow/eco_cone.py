#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import math
import random
import re
import subprocess
import sys

import numpy

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ROUNDS = 16
# a net must take each value in this many patterns before its signature is trusted for a match
TRUSTED_COUNT = 48

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)


def fail(message):
    sys.exit(f'eco_cone: {message}')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).strip() if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)direction\s*:\s*"?(\w+)', body, re.S):
                pins[bus.group(1)] = (bus.group(3), None)
            cells[match.group(1)] = {'pins': pins, 'sequential': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))}
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r'^\s*assign\b', text, re.M):
        fail(f'{path}: assign statements are not read')
    ports = {'input': [], 'output': []}
    for kind, high, low, name in PORT.findall(text):
        if high:
            ports[kind] += [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
        else:
            ports[kind].append(name)
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith('{'):
                bits = [bit.strip() for bit in net[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            else:
                pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    return ports, instances


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}: unread line {line.strip()}')
            source, fate, instance, pin, polarity, _ = fields
            if fate != 'kept':
                continue
            if polarity != 'inverted' or pin != 'QN':
                fail(f'{path}: {source} is held as {polarity} on {pin}')
            registers[source] = instance
    return registers


def expression(function):
    text = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b1\b', 'MASK', text)


def verilog_expression(function, operands):
    """A Liberty function, with its pins replaced by Verilog terms."""
    parts = []
    for token in re.findall(r'[A-Za-z_]\w*|[()!*+^]|[01]', function):
        if token in operands:
            parts.append(f'({operands[token]})')
        elif token in ('0', '1'):
            parts.append(f"1'b{token}")
        else:
            parts.append({'!': '~', '*': ' & ', '+': ' | ', '^': ' ^ '}.get(token, token))
    return ''.join(parts)


class Design:
    """A netlist with its registers, ports and macros as cut points, and the value of every net."""

    def __init__(self, path, registers_path, liberty):
        self.ports, self.instances = read_netlist(path)
        self.registers = read_registers(registers_path)
        self.liberty = liberty
        self.gates = {}
        self.sources = {}
        self.constants = {}
        self.driver = {}
        self.loads = {}
        register_of = {}
        for source, instance in self.registers.items():
            register_of[instance if instance.startswith('\\') else '\\' + instance] = source
            register_of[instance] = source
        self.register_pins = {}
        for name, (master, pins) in self.instances.items():
            cell = liberty.get(master)
            if cell is None and re.match(r'(TAPCELL|FILLER|DECAP)', master):
                continue
            if cell is None:
                fail(f'{name}: no Liberty cell {master}')
            for pin, net in pins.items():
                direction, function = cell['pins'].get(pin, cell['pins'].get(pin.split('[')[0], (None, None)))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                    if function in ('0', '1'):
                        self.constants[net] = MASK if function == '1' else 0
                    elif function is None or cell['sequential'] or 'IQ' in function:
                        key = f'register {register_of[name]}' if name in register_of else f'pin {name.lstrip(chr(92))}/{pin}'
                        self.sources[net] = key
                    else:
                        self.gates[net] = (name, pin, compile(expression(function), master, 'eval'))
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((name, pin))
            if name in register_of:
                self.register_pins[register_of[name]] = (name, pins)
        for port in self.ports['input']:
            self.sources.setdefault(port, f'port {port}')

    def evaluate(self, given):
        value = {"1'b0": 0, "1'b1": MASK}
        value.update(self.constants)
        value.update(given)
        for net in self.gates:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in value:
                    stack.pop()
                    continue
                if top not in self.gates:
                    fail(f'net {top} has no driver')
                name, pin, code = self.gates[top]
                master, pins = self.instances[name]
                inputs = [other for other, (direction, _) in self.liberty[master]['pins'].items() if direction == 'input' and other in pins]
                waiting = [pins[other] for other in inputs if pins[other] not in value]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {other: value[pins[other]] for other in inputs}
                scope['MASK'] = MASK
                value[top] = eval(code, scope) & MASK
                stack.pop()
        return value


def round_values(keys, held, number, seed):
    """Uniform values in even rounds. In odd rounds each cut point leans to 0 or to 1 (one pattern in eight
    against it), so that a wide decode such as an address compare also meets its rare value. The values
    follow from the cut point's name, so both netlists see the same ones."""
    given = {}
    for key in keys:
        if key in held:
            given[key] = held[key]
            continue
        rng = random.Random(f'{seed}/{number}/{key}')
        first, second, third = (rng.getrandbits(WIDTH) for _ in range(3))
        if number % 2 == 0:
            given[key] = first
        elif rng.random() < 0.5:
            given[key] = first & second & third
        else:
            given[key] = first | second | third
    return given


def signatures(design, held, seed):
    """A digest of every net's values over all rounds, the digest of its complement and its count of ones."""
    keyed = {}
    for net, key in design.sources.items():
        keyed.setdefault(key, []).append(net)
    digests = {}
    for number in range(ROUNDS):
        given_keys = round_values(keyed.keys(), held, number, seed)
        given = {net: given_keys[key] for key, nets in keyed.items() for net in nets}
        value = design.evaluate(given)
        for net, bits in value.items():
            entry = digests.get(net)
            if entry is None:
                entry = digests[net] = [hashlib.blake2b(digest_size=16), hashlib.blake2b(digest_size=16), 0]
            entry[0].update(bits.to_bytes(WIDTH // 8, 'little'))
            entry[1].update((MASK ^ bits).to_bytes(WIDTH // 8, 'little'))
            entry[2] += bin(bits).count('1')
    return {net: (entry[0].digest(), entry[1].digest(), entry[2]) for net, entry in digests.items()}


def trusted(signature):
    return TRUSTED_COUNT <= signature[2] <= ROUNDS * WIDTH - TRUSTED_COUNT


class Prover:
    """Exact comparison of two nets' functions of the cut points, by the SMT solver."""

    def __init__(self, command, limit):
        self.process = subprocess.Popen(command + ['-in'], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.limit = limit
        self.queries = 0

    def term(self, design, net, prefix, names, held):
        if net in ("1'b0", "1'b1"):
            return 'true' if net == "1'b1" else 'false'
        if net in design.constants:
            return 'true' if design.constants[net] else 'false'
        if net in design.sources:
            key = design.sources[net]
            if key in held:
                return 'true' if held[key] else 'false'
            return names.setdefault(('key', key), f'k{len(names)}')
        return names.setdefault((prefix, net), f'{prefix}{len(names)}')

    def equal(self, left_design, left, right_design, right, inverted, held, condition=None):
        """True when the two nets are equal (or complementary) for every value of the cut points, False when
        they differ or the cones are too large to compare. A condition (a net of the left design and its
        value) limits the comparison to the values where it holds."""
        names = {}
        definitions = []
        for design, top, prefix in ((left_design, left, 'p'), (right_design, right, 'b')):
            seen = set()
            stack = [top]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if len(seen) > self.limit:
                    return False
                if net not in design.gates:
                    continue
                name, pin, _ = design.gates[net]
                master, pins = design.instances[name]
                function = design.liberty[master]['pins'][pin][1]
                operands = {}
                for other, (direction, _) in design.liberty[master]['pins'].items():
                    if direction == 'input' and other in pins:
                        operands[other] = self.term(design, pins[other], prefix, names, held)
                        stack.append(pins[other])
                definitions.append((self.term(design, net, prefix, names, held), smt_expression(function, operands)))
        left_term = self.term(left_design, left, 'p', names, held)
        right_term = self.term(right_design, right, 'b', names, held)
        goal = f'(not {right_term})' if inverted else right_term
        assertions = [f'(assert (= {symbol} {text}))' for symbol, text in definitions]
        assertions.append(f'(assert (not (= {left_term} {goal})))')
        if condition is not None:
            net, value = condition
            assertions.append(f'(assert (= {self.term(left_design, net, "p", names, held)} {"true" if value else "false"}))')
        script = ['(push)']
        script += [f'(declare-const {symbol} Bool)' for symbol in sorted(set(names.values()))]
        script += assertions + ['(check-sat)', '(pop)']
        self.process.stdin.write('\n'.join(script) + '\n')
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ('sat', 'unsat'):
            fail(f'the solver answered {answer!r}')
        return answer == 'unsat'


def possible(prover, design, net, value, held):
    """True when the net takes the value for some value of the cut points."""
    return not prover.equal(design, net, design, "1'b0" if value else "1'b1", False, held)


def smt_expression(function, operands):
    """A Liberty function, with its pins replaced by terms, as an SMT-LIB Boolean term."""
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^]|[01]', function)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == '+':
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for other in terms[1:]:
            result = f'(xor {result} {other})'
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] not in ('+', '^', ')'):
            if tokens[position] == '*':
                position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return f'(not {parse_not()})'
        if token == '(':
            inner = parse_or()
            position += 1
            return inner
        if token in ('0', '1'):
            return 'true' if token == '1' else 'false'
        return operands[token]

    result = parse_or()
    if position != len(tokens):
        fail(f'unread function {function}')
    return result


def find(arguments):
    with open(arguments.libs) as handle:
        liberty = read_liberty([line.strip() for line in handle if line.strip()])
    base = Design(arguments.base, arguments.base_registers, liberty)
    patched = Design(arguments.patched, arguments.patched_registers, liberty)

    # functional mode: scan and test inputs held low
    held = {f'port {port}': 0 for port in arguments.held}
    base_signatures = signatures(base, held, 1)
    patched_signatures = signatures(patched, held, 1)
    by_signature = {}
    for net, signature in sorted(base_signatures.items()):
        if net in base.gates or net in base.sources:
            by_signature.setdefault(signature[0], net)

    # targets: register inputs, clock gate enables and macro inputs whose function changed
    # in the patched modules a same signature is not taken on trust, since a change that only a rare
    # value of a decode shows (a new address, say) leaves the random patterns alike
    prover = Prover([arguments.solver], arguments.cone_limit)

    def in_scope(name):
        return any(name.lstrip('\\').startswith(prefix + '.') for prefix in arguments.scope)

    def changed(left, right, name):
        if patched_signatures[left][0] != base_signatures[right][0]:
            return True
        return in_scope(name) and not prover.equal(patched, left, base, right, False, held)

    targets = []
    for source, (name, pins) in sorted(patched.register_pins.items()):
        if source not in base.register_pins:
            continue
        base_name, base_pins = base.register_pins[source]
        if changed(pins['D'], base_pins['D'], source):
            targets.append((base_name, 'D', pins['D']))
    for name, (master, pins) in sorted(patched.instances.items()):
        if name not in base.instances or 'D' in liberty[master]['pins']:
            continue
        if not (liberty[master]['sequential'] or name.endswith('u_macro')):
            continue
        for pin, net in sorted(pins.items()):
            direction, _ = liberty[master]['pins'].get(pin, liberty[master]['pins'].get(pin.split('[')[0], (None, None)))
            if direction != 'input' or pin in ('CLK', 'clk', 'rclk', 'wclk'):
                continue
            base_net = base.instances[name][1].get(pin)
            if base_net is None or changed(net, base_net, name):
                targets.append((name, pin, net))
    for port in patched.ports['output']:
        if any(fnmatch.fnmatch(port, pattern) for pattern in arguments.inserted):
            continue
        if patched_signatures[port][0] != base_signatures[port][0]:
            fail(f'output port {port} changes, which a patch on register inputs does not cover')
    new_registers = sorted(set(patched.register_pins) - set(base.register_pins))
    dropped = sorted(set(base.register_pins) - set(patched.register_pins))
    if dropped:
        fail(f'{len(dropped)} registers of the base are gone in the patched netlist, the first {dropped[0]}')
    print(f'eco_cone: {len(targets)} changed inputs of base cells, {len(new_registers)} new registers')

    # the cone: each net of the patched netlist is taken from a base net of the same function where one
    # exists, otherwise rebuilt from its gate
    inputs = {}
    gates = []
    built = {}
    new_outputs = {patched.register_pins[source][1]['QN']: source for source in new_registers}

    def signal(net):
        if net in built:
            return built[net]
        signature = patched_signatures[net]
        if net in new_outputs:
            result = f'~{register_name(new_outputs[net])}'
        elif net in patched.constants:
            result = "1'b1" if patched.constants[net] else "1'b0"
        elif patched.sources.get(net) in held:
            result = "1'b1" if held[patched.sources[net]] else "1'b0"
        elif trusted(signature) and signature[0] in by_signature and prover.equal(patched, net, base, by_signature[signature[0]], False, held):
            result = inputs.setdefault(by_signature[signature[0]], f'base_{len(inputs)}')
        elif trusted(signature) and signature[1] in by_signature and prover.equal(patched, net, base, by_signature[signature[1]], True, held):
            result = '~' + inputs.setdefault(by_signature[signature[1]], f'base_{len(inputs)}')
        elif net in patched.gates:
            name, pin, _ = patched.gates[net]
            master, pins = patched.instances[name]
            function = liberty[master]['pins'][pin][1]
            local = f'cone_{len(gates)}'
            gates.append([local, function, {}])
            entry = gates[-1]
            for other, (direction, _) in liberty[master]['pins'].items():
                if direction == 'input' and other in pins:
                    entry[2][other] = signal(pins[other])
            result = local
        elif net in patched.sources:
            fail(f'{net} ({patched.sources[net]}) has no net of the same function in the base')
        else:
            fail(f'{net} has no driver')
        built[net] = result
        return result

    def gate_inputs(net):
        name, _, _ = patched.gates[net]
        master, pins = patched.instances[name]
        return [(other, pins[other]) for other, (direction, _) in liberty[master]['pins'].items() if direction == 'input' and other in pins]

    # a select: a net of the patched cone such that, while it is inactive, the target keeps its base
    # function, so the patch is a multiplexer between the base net and the cone with the select active
    def find_select(target_net, base_net):
        cone = []
        seen = {target_net}
        queue = [target_net]
        while queue and len(seen) < arguments.cone_limit:
            net = queue.pop(0)
            if net not in patched.gates:
                continue
            cone.append(net)
            for _, other in gate_inputs(net):
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        candidates = []
        for net in cone[1:]:
            signature = patched_signatures[net]
            if trusted(signature) and (signature[0] in by_signature or signature[1] in by_signature):
                continue
            candidates.append(net)
        candidates.sort(key=lambda net: min(patched_signatures[net][2], ROUNDS * WIDTH - patched_signatures[net][2]))
        # a select whose active side is one cut point alone is best, then the first that holds
        first = None
        for net in candidates[:arguments.select_tries]:
            for active in (1, 0):
                if not (possible(prover, patched, net, 0, held) and possible(prover, patched, net, 1, held)):
                    break
                if prover.equal(patched, target_net, base, base_net, False, held, (net, 1 - active)):
                    if simple_cofactor(target_net, net, active) is not None:
                        return net, active
                    if first is None:
                        first = (net, active)
        return first

    # with the select active the target often equals one cut point of its cone (a new register, or the
    # register's own output where it holds), which is then taken alone
    simple = {}

    def simple_cofactor(target_net, select, active):
        key = (target_net, select, active)
        if key in simple:
            return simple[key]
        seen = {target_net}
        queue = [target_net]
        sources = []
        while queue and len(seen) < arguments.cone_limit:
            net = queue.pop(0)
            if net in patched.sources and patched.sources[net] not in held:
                sources.append(net)
                continue
            if net not in patched.gates:
                continue
            for _, other in gate_inputs(net):
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        result = None
        for constant in ("1'b0", "1'b1"):
            if result is None and prover.equal(patched, target_net, patched, constant, False, held, (select, active)):
                result = constant
        for net in sources:
            for inverted in (False, True):
                if result is None and prover.equal(patched, target_net, patched, net, inverted, held, (select, active)):
                    result = (net, inverted)
        simple[key] = result
        return result

    def cofactor(target_net, select, active):
        found = simple_cofactor(target_net, select, active)
        if found in ("1'b0", "1'b1"):
            return found
        if found is not None:
            net, inverted = found
            return ('~' if inverted else '') + f'({signal(net)})'
        return forced(target_net, select, active)

    downstream_of = {}

    def downstream(select):
        if select not in downstream_of:
            found = {select}
            queue = [select]
            while queue:
                net = queue.pop()
                for name, _ in patched.loads.get(net, []):
                    master, pins = patched.instances[name]
                    for pin, other in pins.items():
                        if other in patched.gates and patched.gates[other][0] == name and other not in found:
                            found.add(other)
                            queue.append(other)
            downstream_of[select] = found
        return downstream_of[select]

    forced_built = {}

    def forced(net, select, active):
        if net == select:
            return "1'b1" if active else "1'b0"
        if net not in downstream(select):
            return signal(net)
        key = (net, select, active)
        if key not in forced_built:
            name, pin, _ = patched.gates[net]
            master, _ = patched.instances[name]
            local = f'cone_{len(gates)}'
            gates.append([local, liberty[master]['pins'][pin][1], {}])
            entry = gates[-1]
            for other, input_net in gate_inputs(net):
                entry[2][other] = forced(input_net, select, active)
            forced_built[key] = local
        return forced_built[key]

    # rectification further in: with the select active, the target may equal its base cone with one input
    # pin of a gate near it taking a new register's value, so that the multiplexer sits on that pin and the
    # base path through the gate's other pins keeps its timing
    def rectify(target_net, base_net, select, active):
        sources = []
        seen = {target_net}
        queue = [target_net]
        while queue and len(seen) < arguments.cone_limit:
            net = queue.pop(0)
            if net in new_outputs:
                sources.append(net)
                continue
            if net not in patched.gates:
                continue
            for _, other in gate_inputs(net):
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        if not sources:
            return None
        # only gates whose output reaches the target alone, so that no other load sees the change
        pins = []
        level = [base_net]
        for depth in range(arguments.rectify_depth):
            following = []
            for net in level:
                if net not in base.gates or len(base.loads.get(net, [])) != 1:
                    continue
                name = base.gates[net][0]
                master, cell_pins = base.instances[name]
                # the pins of one gate on one net change together
                by_net = {}
                for pin, other in sorted(cell_pins.items()):
                    if base.liberty[master]['pins'].get(pin, (None, None))[0] == 'input':
                        by_net.setdefault(other, []).append(pin)
                for other, net_pins in sorted(by_net.items()):
                    pins.append((name, ','.join(net_pins), other))
                    following.append(other)
            level = following
        # the deepest pin that takes the change, nearest the data's own register and off the paths of the
        # selects that the gates after it apply
        found = None
        for name, pin, other in reversed(pins):
            if found is not None:
                break
            saved = base.instances[name]
            for source in sorted(sources):
                for inverted in (False, True):
                    cell_pins = dict(saved[1])
                    for one in pin.split(','):
                        cell_pins[one] = 'eco_rectify_in'
                    base.instances[name] = (saved[0], cell_pins)
                    if inverted:
                        base.instances['eco_rectify_inv'] = ('INVx1_ASAP7_75t_R', {'A': 'eco_rectify_source', 'Y': 'eco_rectify_in'})
                        base.gates['eco_rectify_in'] = ('eco_rectify_inv', 'Y', None)
                        base.sources['eco_rectify_source'] = patched.sources[source]
                    else:
                        base.sources['eco_rectify_in'] = patched.sources[source]
                    try:
                        same = prover.equal(patched, target_net, base, base_net, False, held, (select, active))
                    finally:
                        base.instances[name] = saved
                        base.instances.pop('eco_rectify_inv', None)
                        base.gates.pop('eco_rectify_in', None)
                        base.sources.pop('eco_rectify_in', None)
                        base.sources.pop('eco_rectify_source', None)
                    if same and found is None:
                        found = (name, pin, other, source, inverted)
        return found

    # the selects of a target for a change further in, those that depend on the fewest cut points first,
    # such as an address compare before a serve state
    def cut_points(net):
        seen = {net}
        queue = [net]
        found = set()
        while queue and len(seen) < arguments.cone_limit:
            net = queue.pop(0)
            if net in patched.sources:
                found.add(net)
                continue
            if net not in patched.gates:
                continue
            for _, other in gate_inputs(net):
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        return found

    def rectify_anywhere(target_net, base_net):
        cone = []
        seen = {target_net}
        queue = [target_net]
        while queue and len(seen) < arguments.cone_limit:
            net = queue.pop(0)
            if net not in patched.gates:
                continue
            cone.append(net)
            for _, other in gate_inputs(net):
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        candidates = []
        for net in cone[1:]:
            signature = patched_signatures[net]
            if trusted(signature) and (signature[0] in by_signature or signature[1] in by_signature):
                continue
            candidates.append(net)
        candidates.sort(key=lambda net: (len(cut_points(net)), min(patched_signatures[net][2], ROUNDS * WIDTH - patched_signatures[net][2]), net))
        for net in candidates[:arguments.select_tries]:
            for active in (1, 0):
                if not (possible(prover, patched, net, 0, held) and possible(prover, patched, net, 1, held)):
                    break
                if not prover.equal(patched, target_net, base, base_net, False, held, (net, 1 - active)):
                    continue
                further = rectify(target_net, base_net, net, active)
                if further is not None:
                    return net, active, further
        return None

    outputs = []
    selects = 0
    moved = 0
    for name, pin, net in targets:
        base_net = base.instances[name][1][pin]
        further = rectify_anywhere(net, base_net) if arguments.rectify_depth else None
        if further is not None:
            select, active, (name, pin, pin_net, source, inverted) = further
            selects += 1
            moved += 1
            condition = signal(select) if active else f'~({signal(select)})'
            keep = inputs.setdefault(pin_net, f'base_{len(inputs)}')
            value = f'({condition}) ? ({"~" if inverted else ""}({signal(source)})) : {keep}'
            outputs.append((f'target_{len(outputs)}', value, name, pin))
            continue
        found = find_select(net, base_net)
        if found is None:
            value = signal(net)
        else:
            select, active = found
            selects += 1
            condition = signal(select) if active else f'~({signal(select)})'
            keep = inputs.setdefault(base_net, f'base_{len(inputs)}')
            value = f'({condition}) ? ({cofactor(net, select, active)}) : {keep}'
        outputs.append((f'target_{len(outputs)}', value, name, pin))
    print(f'eco_cone: {selects} of {len(targets)} changed inputs kept as a multiplexer on their base net, {moved} of them on an input pin of a gate before it')
    register_data = []
    for source in new_registers:
        register_data.append((source, signal(patched.register_pins[source][1]['D'])))

    # patch module for synthesis onto the spare cells
    with open(arguments.rtl, 'w') as handle:
        handle.write('module eco_patch (\n  input logic clk')
        for net, port in sorted(inputs.items(), key=lambda item: int(item[1].split('_')[1])):
            handle.write(f',\n  input logic {port}')
        for port, _, _, _ in outputs:
            handle.write(f',\n  output logic {port}')
        handle.write('\n);\n\n')
        for source in new_registers:
            handle.write(f'  logic {register_name(source)};\n')
        for local, _, _ in gates:
            handle.write(f'  logic {local};\n')
        handle.write('\n')
        for local, function, pins in gates:
            handle.write(f'  assign {local} = {verilog_expression(function, pins)};\n')
        handle.write('\n')
        for port, value, _, _ in outputs:
            handle.write(f'  assign {port} = {value};\n')
        handle.write('\n  always_ff @(posedge clk) begin\n')
        for source, value in register_data:
            handle.write(f'    {register_name(source)} <= {value};\n')
        handle.write('  end\n\nendmodule\n')

    # ports of the patch in the base layout
    with open(arguments.map, 'w') as handle:
        handle.write('kind\tport\tbase\tpin\n')
        for net, port in sorted(inputs.items(), key=lambda item: int(item[1].split('_')[1])):
            handle.write(f'input\t{port}\t{net}\t-\n')
        for port, _, name, pin in outputs:
            handle.write(f'output\t{port}\t{name}\t{pin}\n')
        for source in new_registers:
            handle.write(f'register\t{register_name(source)}\t{source}\t-\n')
    print(f'eco_cone: {len(inputs)} base nets into the patch, {len(gates)} gates rebuilt from the patched netlist, {prover.queries} solver queries')

    # taps: every base net of the same function as a patch input, such as the buffered copies of a port or
    # the branches of the reset tree, so that the layout stage can join each spare to the copy nearest it;
    # a copy is taken only once the solver has proved it equal in the functional mode
    if arguments.taps:
        same = {}
        for net, signature in sorted(base_signatures.items()):
            if (net in base.gates or net in base.sources) and trusted(signature):
                same.setdefault(signature[0], []).append(net)
        rows = []
        tried = 0
        for net, port in sorted(inputs.items(), key=lambda item: int(item[1].split('_')[1])):
            rows.append((port, net))
            if net not in base_signatures or not trusted(base_signatures[net]):
                continue
            candidates = [other for other in same.get(base_signatures[net][0], []) if other != net]
            for other in candidates[:arguments.tap_limit]:
                tried += 1
                if prover.equal(base, net, base, other, False, held):
                    rows.append((port, other))
        with open(arguments.taps, 'w') as handle:
            handle.write('port\tnet\n')
            for port, net in rows:
                handle.write(f'{port}\t{net}\n')
        print(f'eco_cone: {len(rows) - len(inputs)} further base nets equal to a patch input, of {tried} tried')


def plain(name):
    return name.replace('\\', '').strip()


def read_def_layout(path, sizes, outputs=None):
    """Cell centres, each net's pins and the place of its driver from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for name, master, x, y, orient in re.findall(r'^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        components[plain(name)] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    pins = {}
    section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S).group(1)
    for name, x, y in re.findall(r'^    - (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section, re.M | re.S):
        pins[plain(name)] = (int(x) / units, int(y) / units)
    nets = {}
    port_nets = set()
    drivers = {}
    driver_masters = {}
    section = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.M | re.S).group(1)
    for statement in re.findall(r'^    - .*?;\n(?=    - |\Z)', section, re.M | re.S):
        head = statement.split('+', 1)[0]
        name = plain(head.split()[1])
        points = []
        for owner, pin in re.findall(r'\( (\S+) (\S+) \)', head):
            owner = plain(owner)
            if owner == 'PIN':
                points.append(pins[plain(pin)])
                drivers.setdefault(name, pins[plain(pin)])
            elif owner in components:
                points.append(components[owner][1:])
                if outputs is not None and pin in outputs.get(components[owner][0], ()):
                    drivers[name] = components[owner][1:]
                    driver_masters[name] = components[owner][0]
        nets[name] = points
        if any(plain(owner) == 'PIN' for owner, _ in re.findall(r'\( (\S+) (\S+) \)', head)):
            port_nets.add(name)
    return components, nets, port_nets, drivers, driver_masters


def read_patch_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r'^\s*assign\b', text, re.M) or "1'b" in text:
        fail(f'{path}: the patch netlist has assignments or constants, which no spare can carry')
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
    return cells


def nearest(anchors, members, fixed, count):
    """The anchors of a net nearest the centre of all of them, at most count."""
    if len(anchors) <= count:
        return anchors
    middle_x = sum(point[0] for point in anchors) / len(anchors)
    middle_y = sum(point[1] for point in anchors) / len(anchors)
    return sorted(anchors, key=lambda point: math.hypot(point[0] - middle_x, point[1] - middle_y))[:count]


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def place(arguments):
    sizes = {}
    outputs = {}
    for path in open(arguments.lef_list):
        macro = None
        pin = None
        for line in open(path.strip()):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ['PIN'] and macro is not None:
                pin = words[1]
            elif words[:2] == ['DIRECTION', 'OUTPUT'] and macro is not None and pin is not None:
                outputs.setdefault(macro, set()).add(pin)
    components, nets, port_nets, drivers, driver_masters = read_def_layout(arguments.layout, sizes, outputs)
    cells = read_patch_netlist(arguments.patch_netlist)
    ports = {}
    for line in open(arguments.map):
        kind, port, base, pin = line.rstrip('\n').split('\t')
        if kind != 'kind':
            ports[port] = (kind, plain(base), pin)

    # synthesis buffers high fanout with buffers and inverter pairs, which it places by logic alone; they
    # are taken out, and the layout's own buffers below follow where the loads lie
    targets = {port for port, (kind, base, pin) in ports.items() if kind == 'output'}

    def collapse():
        driver = {}
        loads = {}
        for name, (master, pins) in sorted(cells.items()):
            for pin, net in pins.items():
                if pin in ('Y', 'QN'):
                    driver[net] = name
                else:
                    loads.setdefault(net, []).append(name)

        def rename(old, new):
            for name, (master, pins) in cells.items():
                for pin, net in list(pins.items()):
                    if net == old and pin not in ('Y', 'QN'):
                        pins[pin] = new

        for name in sorted(cells):
            master, pins = cells[name]
            if master.startswith('BUF') and pins['Y'] not in targets:
                rename(pins['Y'], pins['A'])
                del cells[name]
                return True
            if master.startswith('INV') and pins['Y'] not in targets:
                outer = loads.get(pins['Y'], [])
                if outer and all(cells[other][0].startswith('INV') and cells[other][1]['Y'] not in targets for other in outer):
                    for other in outer:
                        rename(cells[other][1]['Y'], pins['A'])
                        del cells[other]
                    del cells[name]
                    return True
        return False

    removed = len(cells)
    while collapse():
        pass
    print(f'eco_cone: {removed - len(cells)} buffers and inverters of the synthesized patch taken out')

    # the patch's nets: a base net, the target pin, the clock or a new net
    def role(net):
        if net == 'clk':
            return ('clock', None)
        if net in ports and ports[net][0] == 'input':
            return ('base', ports[net][1])
        if net in ports and ports[net][0] == 'output':
            return ('target', ports[net])
        return ('new', net)

    fixed = {}
    for master, pins in cells.values():
        for net in pins.values():
            kind, what = role(net)
            if kind == 'base':
                if what not in nets:
                    fail(f'base net {what} is not in the layout')
                fixed[net] = nets[what]
            elif kind == 'target':
                name, pin = what[1], what[2]
                if name not in components:
                    fail(f'target cell {name} is not in the layout')
                fixed[net] = [components[name][1:]]

    # taps: the base nets that equal a patch input; a port net gives way to its buffered copies, since a
    # port meets its buffer before any logic
    tapped = {}
    if arguments.taps:
        members = {}
        for line in open(arguments.taps):
            port, net = line.rstrip('\n').split('\t')
            if port != 'port' and port in ports and plain(net) in nets:
                members.setdefault(port, []).append(plain(net))
        for port, listed in sorted(members.items()):
            inner = [net for net in listed if net not in port_nets]
            if inner:
                listed = inner
            if listed != [ports[port][1]]:
                tapped[port] = listed
    tap_points = {}
    for port, listed in tapped.items():
        points = [point for net in listed for point in nets[net]]
        if points:
            tap_points[port] = numpy.array(points)
    # every other base net is joined near one of its own pins, wherever the router then branches from
    for port, (kind, base, pin) in sorted(ports.items()):
        if kind == 'input' and port not in tap_points and nets.get(base):
            tap_points[port] = numpy.array(nets[base])
    tap_cache = {}

    def tap_distance(net, place):
        key = (net, place)
        if key not in tap_cache:
            points = tap_points[net]
            tap_cache[key] = float(numpy.min(numpy.abs(points[:, 0] - place[0]) + numpy.abs(points[:, 1] - place[1])))
        return tap_cache[key]

    # free spares, and the spare masters that can stand for each patch master with their pins
    stand_ins = {}
    if arguments.stand_in_file:
        for line in open(arguments.stand_in_file):
            if line.strip() and not line.startswith('#'):
                arguments.stand_in.append(' '.join(line.split()))
    for text in arguments.stand_in:
        master, spare, *pins = text.split()
        stand_ins.setdefault(master, []).append((spare, dict(pin.split('=') for pin in pins)))
    free = []
    for name, (master, x, y) in components.items():
        if name.startswith('spare_') and not re.search(r'_tie(lo|hi)_', name):
            free.append((name, master, x, y))

    def choices(master):
        return stand_ins.get(master, [(master, {})])

    supply = {}
    for _, master, _, _ in free:
        supply[master] = supply.get(master, 0) + 1
    for master in {master for master, _ in cells.values()}:
        if not any(supply.get(spare) for spare, _ in choices(master)):
            fail(f'no spare can stand for {master}')

    # starting places: the quadratic wire length of every patch net, as a star of its cells and fixed
    # pins, at its least
    position = {}
    cell_nets = {name: [net for pin, net in pins.items() if role(net)[0] != 'clock'] for name, (master, pins) in cells.items()}
    net_cells = {}
    for name, net_list in cell_nets.items():
        for net in net_list:
            net_cells.setdefault(net, []).append(name)

    def net_points(net, leave_out=None):
        points = list(fixed.get(net, []))
        for other in net_cells.get(net, []):
            if other != leave_out and other in position:
                points.append(position[other])
        return points

    late = set()
    for port, (kind, base, pin) in ports.items():
        if kind == 'register' and any(fnmatch.fnmatchcase(base, pattern) for pattern in arguments.late_registers):
            late.add(port)

    def is_late(name):
        match = re.match(r'(reg_\w+?)\$', name) or re.match(r'(reg_\w+)$', name)
        return bool(match) and match.group(1) in late

    # the count's single-cycle paths run flop to flop in one clk cycle, so the nets of the fan-in of the
    # registers that the constraints do not relax weigh more than the rest
    driver_of = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('Y', 'QN'):
                driver_of[net] = name
    critical = set()
    stack = [pins['D'] for name, (master, pins) in cells.items() if 'D' in pins and not is_late(name)]
    while stack:
        net = stack.pop()
        name = driver_of.get(net)
        if name is None or name in critical:
            continue
        critical.add(name)
        if 'QN' in cells[name][1]:
            continue
        stack.extend(net for pin, net in cells[name][1].items() if pin not in ('Y', 'QN'))
    # the target pins' own fan-in, which a base path passes on its way to a base register, weighs most
    toward_target = set()
    stack = [net for net in net_cells if role(net)[0] == 'target']
    while stack:
        net = stack.pop()
        name = driver_of.get(net)
        if name is None or name in toward_target:
            continue
        toward_target.add(name)
        if 'QN' in cells[name][1]:
            continue
        stack.extend(net for pin, net in cells[name][1].items() if pin not in ('Y', 'QN'))
    net_weight = {}
    for net, members in net_cells.items():
        if any(member in toward_target for member in members):
            net_weight[net] = arguments.target_weight
        elif any(member in critical for member in members):
            net_weight[net] = arguments.critical_weight
        else:
            net_weight[net] = 1.0

    names = sorted(cells)
    index = {name: number for number, name in enumerate(names)}
    matrix = numpy.zeros((len(names), len(names)))
    right = numpy.zeros((len(names), 2))
    for net, members in sorted(net_cells.items()):
        if net in tap_points:
            continue
        anchors = fixed.get(net, [])
        # a net's pins far away pull no harder than its nearest few, so a long base net does not drag
        # the patch across the die
        count = len(members) + min(len(anchors), 4)
        if count < 2:
            continue
        weight = net_weight[net] / (count - 1)
        for first in members:
            for second in members:
                if first != second:
                    matrix[index[first], index[first]] += weight
                    matrix[index[first], index[second]] -= weight
            for x, y in nearest(anchors, members, fixed, 4):
                matrix[index[first], index[first]] += weight
                right[index[first]] += weight * numpy.array((x, y))
    matrix += numpy.eye(len(names)) * 1e-6
    solution = numpy.linalg.solve(matrix, right)
    for name in names:
        position[name] = tuple(solution[index[name]])
    ideal = dict(position)

    # a stand-in of another master costs a little more than the patch's own master at the same distance
    def fits(name):
        masters = {spare: rank for rank, (spare, _) in enumerate(choices(cells[name][0]))}
        return [(spare, masters[spare[1]]) for spare in free if spare[1] in masters]

    # assignment: clusters are filled in turn, nearest the patch first, each with a connected group of
    # cells grown from the cell that wants to sit nearest it, so that a path stays in few clusters
    clusters = {}
    for spare in free:
        cluster = re.match(r'spare_(c\d+)_', spare[0]).group(1)
        clusters.setdefault(cluster, []).append(spare)
    centre_of = {cluster: (sum(spare[2] for spare in spares) / len(spares), sum(spare[3] for spare in spares) / len(spares)) for cluster, spares in clusters.items()}
    middle = (sum(point[0] for point in position.values()) / len(position), sum(point[1] for point in position.values()) / len(position))
    neighbours = {name: set() for name in cells}
    for net, members in net_cells.items():
        if len(members) <= arguments.group_fanout:
            for first in members:
                neighbours[first].update(member for member in members if member != first)
    assigned = {}
    used = set()

    # flops first, the scarcest spares. The registers of the count's fields go by bit: a bit's registers
    # of every wide field share a cluster, so that the gates between them can stay there, and the bits
    # take the clusters with room for them nearest the patch; then the other registers, the ones with
    # several cycles last, each to the free flop nearest where it wants to sit
    def is_flop(name):
        return any(master.startswith('SDF') for master, _ in choices(cells[name][0]))

    def take(name, spare):
        assigned[name] = (spare[0], spare[2], spare[3], spare[1])
        used.add(spare[0])
        clusters[re.match(r'spare_(c\d+)_', spare[0]).group(1)].remove(spare)

    families = {}
    for name in sorted(cells):
        match = re.match(r'(reg_\w+?)_(\d+)\$', name)
        if match and is_flop(name):
            families.setdefault(match.group(1), []).append((int(match.group(2)), name))
    slices = {}
    for family, members in sorted(families.items()):
        if len(members) >= arguments.slice_width:
            for bit, name in members:
                slices.setdefault(bit, []).append(name)
    for bit in sorted(slices):
        members = slices[bit]
        masters = [master for master, _ in choices(cells[members[0]][0])]
        room = [cluster for cluster in sorted(clusters) if len([spare for spare in clusters[cluster] if spare[1] in masters]) >= len(members)]
        if not room:
            fail(f'no cluster has {len(members)} free flops for bit {bit}')
        cluster = min(room, key=lambda cluster: (abs(centre_of[cluster][0] - middle[0]) + abs(centre_of[cluster][1] - middle[1]), cluster))
        for name in members:
            take(name, [spare for spare in clusters[cluster] if spare[1] in masters][0])
    # a register whose input comes from base nets through gates alone, such as a capture of the knot
    # write, goes near those nets' drivers, so that the late base paths stay short
    def base_anchor(name):
        points = []
        seen = set()
        stack = [cells[name][1]['D']]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, what = role(net)
            if kind == 'base':
                # a net with copies can be joined anywhere
                if what in drivers and net not in tapped:
                    points.append(drivers[what])
                continue
            other = driver_of.get(net)
            if other is None or 'QN' in cells[other][1]:
                continue
            stack.extend(value for pin, value in cells[other][1].items() if pin not in ('Y', 'QN'))
        return points

    for name in sorted(cells, key=lambda name: (is_late(name), math.hypot(position[name][0] - middle[0], position[name][1] - middle[1]), name)):
        if name in assigned or not is_flop(name):
            continue
        points = base_anchor(name)
        if points and not is_late(name):
            position[name] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        masters = [master for master, _ in choices(cells[name][0])]
        options = [spare for spare in free if spare[1] in masters and spare[0] not in used]
        take(name, min(options, key=lambda spare: (math.hypot(spare[2] - position[name][0], spare[3] - position[name][1]), spare[0])))

    # gates: each near the registers and target pins that its output reaches through gates alone, those
    # on the way to a target pin first, since base paths pass them, then the gates that serve the fewest
    # registers, so that a bit's own gates take the spares of its cluster
    load_pins = {}
    for name, (master, pins) in sorted(cells.items()):
        for pin, net in sorted(pins.items()):
            if pin not in ('Y', 'QN'):
                load_pins.setdefault(net, []).append(name)
    reached = {}

    def owners(name):
        if name in reached:
            return reached[name]
        found = set()
        out = cells[name][1].get('Y')
        if out is not None:
            if role(out)[0] == 'target':
                found.add(fixed[out][0])
            for other in load_pins.get(out, []):
                if is_flop(other):
                    found.add(assigned[other][1:3])
                else:
                    found |= owners(other)
        reached[name] = frozenset(found)
        return reached[name]

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    gates = [name for name in cells if not is_flop(name)]
    for name in sorted(gates, key=lambda name: (name not in toward_target, len(owners(name)), name)):
        points = sorted(owners(name)) or [position[name]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        position[name] = (x, y)
        masters = [master for master, _ in choices(cells[name][0])]
        options = [spare for spare in free if spare[1] in masters and spare[0] not in used]
        if not options:
            continue
        take(name, min(options, key=lambda spare: (abs(spare[2] - x) + abs(spare[3] - y) + arguments.stand_in_cost * masters.index(spare[1]), spare[0])))
    missing = [name for name in cells if name not in assigned]
    if missing:
        fail(f'{len(missing)} patch cells found no spare, the first {missing[0]} ({cells[missing[0]][0]})')
    for name in cells:
        position[name] = assigned[name][1:3]
    order = sorted(cells, key=lambda name: -len(cell_nets[name]))

    def cost(names):
        total = 0.0
        for net in sorted({net for name in names for net in cell_nets[name]}):
            if net in tap_points:
                # each spare on a tapped net joins the copy nearest it
                total += net_weight[net] * sum(tap_distance(net, position[member]) for member in net_cells[net])
            else:
                total += net_weight[net] * half_perimeter(net_points(net))
        return total

    # annealing: a cell moves to a free spare that can stand for it, or trades places with a cell whose
    # master its spare can carry, while the weighted wiring of the patch shrinks, with a few uphill steps
    # early on to leave local minima
    rng = random.Random(1)
    by_master = {}
    for spare in free:
        by_master.setdefault(spare[1], []).append(spare)
    holder = {taken[0]: name for name, taken in assigned.items()}
    current = cost(list(cells))
    temperature = arguments.start_temperature
    moves = arguments.moves
    start_cost = current
    for step in range(moves):
        name = rng.choice(order)
        options = choices(cells[name][0])
        spare_master, _ = rng.choice(options)
        pool = by_master.get(spare_master)
        if not pool:
            continue
        x, y = position[name]
        # most tries stay near the cell, some go anywhere
        if rng.random() < 0.8:
            radius = arguments.move_radius
            nearby = [spare for spare in pool if abs(spare[2] - x) < radius and abs(spare[3] - y) < radius]
            if not nearby:
                continue
            spare = rng.choice(nearby)
        else:
            spare = rng.choice(pool)
        if spare[0] == assigned[name][0]:
            continue
        other = holder.get(spare[0])
        old = assigned[name]
        if other is not None and not any(master == old[3] for master, _ in choices(cells[other][0])):
            continue
        touched = [name] + ([other] if other else [])
        before = cost(touched)
        assigned[name] = (spare[0], spare[2], spare[3], spare[1])
        position[name] = (spare[2], spare[3])
        if other:
            assigned[other] = old
            position[other] = old[1:3]
        after = cost(touched)
        delta = after - before
        if delta <= 0 or rng.random() < math.exp(-delta / max(temperature, 1e-9)):
            holder.pop(old[0], None)
            holder[spare[0]] = name
            if other:
                holder[old[0]] = other
            current += delta
        else:
            assigned[name] = old
            position[name] = old[1:3]
            if other:
                assigned[other] = (spare[0], spare[2], spare[3], spare[1])
                position[other] = (spare[2], spare[3])
        temperature = arguments.start_temperature * (1 - step / moves)
    print(f'eco_cone: annealing took the weighted wiring from {start_cost:.0f} to {cost(list(cells)):.0f} um')

    # each load of a tapped net joins the copy whose pins lie nearest it, a few added loads a copy at most
    arrival = {}
    arrival_rows = 0
    if arguments.arrivals:
        for line in open(arguments.arrivals):
            port, member, late = line.rstrip('\n').split('\t')
            if port != 'port':
                arrival_rows += 1
            if port != 'port' and late != '-':
                arrival[plain(member)] = float(late)
    earliest = {net: min((arrival.get(member, 0.0) for member in members), default=0.0) for net, members in tapped.items()}
    tap_loads = {}
    tap_names = {}
    joined = 0
    for net in sorted(tapped):
        loads = sorted(((name, pin) for name in sorted(net_cells.get(net, [])) for pin, value in sorted(cells[name][1].items()) if value == net),
                       key=lambda load: (tap_distance(net, position[load[0]]) if net in tap_points else 0.0, load))
        for name, pin in loads:
            x, y = position[name]

            # the copy whose driver lies nearest, a weak driver counting as further away
            def reach(member):
                if member in drivers:
                    px, py = drivers[member]
                    strength = re.search(r'x(\d+)', driver_masters.get(member, 'x1'))
                    weak = strength is None or int(strength.group(1)) < arguments.strong_drive
                    return abs(px - x) + abs(py - y) + (arguments.weak_cost if weak else 0.0)
                return min((abs(px - x) + abs(py - y) for px, py in nets[member]), default=math.inf)

            # an input with many copies is a buffered tree, whose branches all serve; of an input with few,
            # only copies that arrive within a margin of the earliest, since a copy of the same function
            # can come through slower logic
            timely = [member for member in tapped[net] if len(tapped[net]) > arguments.tree_copies or arrival.get(member, 0.0) <= earliest[net] + arguments.tap_lateness]
            open_members = [member for member in timely if tap_loads.get(member, 0) < arguments.tap_loads]
            if not open_members:
                open_members = timely
            member = min(open_members, key=lambda member: (reach(member), member))
            tap_loads[member] = tap_loads.get(member, 0) + 1
            alias = tap_names.setdefault(member, f'{net}_tap{len([1 for other in tap_names.values() if other.startswith(net + "_tap")])}')
            ports[alias] = ('input', member, '-')
            fixed[alias] = nets[member]
            cells[name][1][pin] = alias
            joined += 1
    print(f'eco_cone: {joined} loads of {len(tapped)} patch inputs joined to {len(tap_names)} base nets of the same function')

    # buffers: the loads of a long or wide patch net are grouped by spare cluster, and each group away
    # from the driver gets a spare buffer of its own beside it, so that no x1 spare drives a long wire
    def loads_of(net):
        return [(name, pin) for name, (master, pins) in cells.items() for pin, value in pins.items() if value == net and pin not in ('Y', 'QN')]

    def driver_place(net):
        for name, (master, pins) in cells.items():
            if pins.get('Y') == net or pins.get('QN') == net:
                return position[name]
        # a base net is driven from its own driver's place
        kind, what = role(net)
        if kind == 'base' and what in drivers:
            return drivers[what]
        anchors = fixed.get(net, [])
        if anchors:
            return (sum(point[0] for point in anchors) / len(anchors), sum(point[1] for point in anchors) / len(anchors))
        return None

    buffer_masters = [master for master, _ in choices(arguments.buffer_master)]
    inverter_masters = [master for master, _ in choices(arguments.inverter_master)]
    buffers = 0

    def add_buffer(x, y, source, members, near=None, reach=None):
        nonlocal buffers
        options = [spare for spare in free if spare[1] in buffer_masters and spare[0] not in holder]
        if not options:
            fail('no free spare left for a buffer')
        # the buffer goes nearest the place, or nearest any of the points given (the pins of a base net)
        points = near or [(x, y)]

        def offset(spare):
            return min(abs(spare[2] - px) + abs(spare[3] - py) for px, py in points)

        spare = min(options, key=lambda spare: (offset(spare) + arguments.stand_in_cost * buffer_masters.index(spare[1]), spare[0]))
        name = f'eco_buffer_{buffers}'
        buffered = f'eco_buffered_{buffers}'
        # a buffer far from where it is wanted lengthens the path more than it helps; where none is near,
        # two free spares that can stand for inverters serve as one
        limit = arguments.buffer_offset if reach is None else reach
        if offset(spare) > limit:
            pair = sorted((spare for spare in free if spare[1] in inverter_masters and spare[0] not in holder),
                          key=lambda spare: (offset(spare) + arguments.stand_in_cost * inverter_masters.index(spare[1]), spare[0]))[:2]
            if len(pair) < 2 or max(offset(one) for one in pair) > limit:
                return None
            buffers += 1
            inner = f'{buffered}_inverted'
            cells[f'{name}_a'] = (arguments.inverter_master, {'A': source, 'Y': inner})
            cells[f'{name}_b'] = (arguments.inverter_master, {'A': inner, 'Y': buffered})
            for member, pin in members:
                cells[member][1][pin] = buffered
            for part, one in zip(('a', 'b'), pair):
                assigned[f'{name}_{part}'] = (one[0], one[2], one[3], one[1])
                position[f'{name}_{part}'] = (one[2], one[3])
                holder[one[0]] = f'{name}_{part}'
            return buffered, position[f'{name}_b']
        buffers += 1
        cells[name] = (arguments.buffer_master, {'A': source, 'Y': buffered})
        for member, pin in members:
            cells[member][1][pin] = buffered
        assigned[name] = (spare[0], spare[2], spare[3], spare[1])
        position[name] = (spare[2], spare[3])
        holder[spare[0]] = name
        return buffered, position[name]

    # a net longer than its driver can drive splits its loads in two along its longer side, and each half
    # that lies away from the driver gets a buffer at its centre, down to short nets
    def reach_of(buffered):
        driver = driver_of_patch(buffered)
        drive = re.search(r'x(\d+)', assigned[driver][3]) if driver is not None else None
        if drive is not None and int(drive.group(1)) < 2:
            return arguments.weak_buffer_span
        if drive is not None and int(drive.group(1)) < 4:
            return arguments.middle_buffer_span
        return arguments.buffer_reach

    def split(net, origin, loads, reach, depth=0):
        points = [position[name] for name, _ in loads] + [origin]
        if half_perimeter(points) <= reach or depth >= arguments.buffer_depth:
            return
        if len(loads) == 1:
            # one load takes a buffer on a long wire only
            x, y = position[loads[0][0]]
            if abs(x - origin[0]) + abs(y - origin[1]) > arguments.buffer_reach:
                added = add_buffer((x + origin[0]) / 2, (y + origin[1]) / 2, net, loads)
                if added is not None:
                    split(added[0], added[1], loads, reach_of(added[0]), depth + 1)
            return
        xs = [position[name][0] for name, _ in loads]
        ys = [position[name][1] for name, _ in loads]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(loads, key=lambda load: position[load[0]][axis])
        for half in (ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]):
            if half_perimeter([position[name] for name, _ in half] + [origin]) <= reach:
                continue
            x = sum(position[name][0] for name, _ in half) / len(half)
            y = sum(position[name][1] for name, _ in half) / len(half)
            added = add_buffer(x, y, net, half)
            if added is not None:
                split(added[0], added[1], half, reach_of(added[0]), depth + 1)

    def driver_of_patch(net):
        for name, (master, pins) in cells.items():
            if pins.get('Y') == net or pins.get('QN') == net:
                return name
        return None

    # first the base nets that the patch would lengthen, which take the free buffers nearest them: each is
    # kept apart from the patch by a spare buffer next to one of its pins, where its driver is weak or it
    # still drives base loads; a strong driver such as a branch of the reset tree serves the patch as it is
    isolated = {}
    for net in sorted({value for master, pins in cells.values() for value in pins.values()}):
        kind, what = role(net)
        if kind != 'base':
            continue
        copy = net in tapped or net in tap_names.values()
        loads = loads_of(net)
        origin = driver_place(net)
        if origin is None or not loads:
            continue
        strength = re.search(r'x(\d+)', driver_masters.get(what, 'x1'))
        weak = strength is None or int(strength.group(1)) < arguments.strong_drive
        span = half_perimeter([position[name] for name, _ in loads] + [origin])
        if (weak and len(nets.get(what, [])) > 1 and span > arguments.weak_isolate_span) or \
                (not copy and len(nets.get(what, [])) > 2 and span > arguments.isolate_span):
            # a net that no clk path times, such as an APB signal, can take a buffer further away
            untimed = bool(arrival_rows) and what not in arrival
            added = add_buffer(origin[0], origin[1], net, loads, near=nets.get(what),
                               reach=arguments.untimed_buffer_offset if untimed else None)
            if added is not None:
                isolated[added[0]] = added[1]

    for net in sorted({value for master, pins in cells.values() for value in pins.values()}):
        if role(net)[0] in ('clock', 'target'):
            continue
        loads = loads_of(net)
        origin = isolated.get(net) or driver_place(net)
        if origin is None or not loads:
            continue
        # a weak spare, any x1 gate or flop, that drives many gates or a long net gets a buffer beside it
        # first, so that the long wires hang on the buffer
        driver = driver_of_patch(net)
        drive = re.search(r'x(\d+)', assigned[driver][3]) if driver is not None else None
        if drive is not None and int(drive.group(1)) < 2 and \
                (len(loads) > arguments.flop_fanout or half_perimeter([position[name] for name, _ in loads] + [origin]) > arguments.weak_buffer_span):
            added = add_buffer(origin[0], origin[1], net, loads)
            if added is not None:
                net, origin = added
        # an x1 spare left without a buffer drives a shorter net than a buffer or a base cell does
        driver = driver_of_patch(net)
        drive = re.search(r'x(\d+)', assigned[driver][3]) if driver is not None else None
        if drive is not None and int(drive.group(1)) < 2:
            span = arguments.weak_buffer_span
        elif drive is not None and int(drive.group(1)) < 4:
            span = arguments.middle_buffer_span
        else:
            span = arguments.buffer_span
        split(net, origin, loads, span)
    print(f'eco_cone: {buffers} spare buffers added on long patch nets')

    # constraints that name new registers take the spares that now hold them
    if arguments.sdc_in:
        registers = {}
        for port, (kind, base, pin) in ports.items():
            if kind == 'register':
                registers[base] = port
        holder_of = {}
        for name in cells:
            match = re.match(r'(reg_\w+?)\$', name) or re.match(r'(reg_\w+)$', name)
            if match:
                holder_of[match.group(1)] = assigned[name][0]

        def spares_for(match):
            names = sorted(holder_of[registers[source]] for source in registers if fnmatch.fnmatchcase(source, match.group(1)))
            if not names:
                fail(f'{arguments.sdc_in}: {match.group(1)} names no new register')
            return ' '.join(names)

        text = re.sub(r'@(\S+?)(?=[\s}\]])', spares_for, open(arguments.sdc_in).read())
        with open(arguments.sdc_out, 'w') as handle:
            handle.write(text)

    # the script for the layout stage
    with open(arguments.tcl, 'w') as handle:
        handle.write('set eco_cells {\n')
        for name in sorted(cells):
            master, pins = cells[name]
            pin_map = dict(choices(master))[assigned[name][3]] if master in stand_ins else {}
            connections = []
            for pin, net in sorted(pins.items()):
                kind, what = role(net)
                if kind == 'base':
                    text = '{' + what + '}'
                elif kind == 'clock':
                    text = '@clock'
                elif kind == 'target':
                    text = f'eco_{net}'
                else:
                    text = f'eco_net_{net.strip("_")}'
                for spare_pin in pin_map.get(pin, pin).split(','):
                    connections += [spare_pin, text]
            handle.write(f'    {{{assigned[name][0]} {{{name}}} {{{" ".join(connections)}}}}}\n')
        handle.write('}\n\nset eco_targets {\n')
        for port, (kind, base, pin) in sorted(ports.items()):
            if kind == 'output':
                handle.write(f'    {{{{{base}}} {pin} eco_{port}}}\n')
        handle.write('}\n')
    cell_nets = {name: [net for pin, net in pins.items() if role(net)[0] != 'clock'] for name, (master, pins) in cells.items()}
    net_cells = {}
    for name, net_list in cell_nets.items():
        for net in net_list:
            net_cells.setdefault(net, []).append(name)
    nets_touched = {net for name in cells for net in cell_nets[name]}
    total = sum(half_perimeter(net_points(net)) - half_perimeter(fixed.get(net, [])) for net in nets_touched)
    with open(arguments.report, 'w') as handle:
        handle.write('cell\tmaster\tspare\tcluster\tx\ty\tideal_x\tideal_y\n')
        for name in sorted(cells):
            spare, x, y, _ = assigned[name]
            cluster = re.match(r'spare_(c\d+)_', spare).group(1)
            handle.write(f'{name}\t{cells[name][0]}\t{spare}\t{cluster}\t{x:.2f}\t{y:.2f}\t{ideal.get(name, position[name])[0]:.2f}\t{ideal.get(name, position[name])[1]:.2f}\n')
    clusters = {re.match(r'spare_(c\d+)_', spare).group(1) for spare, _, _, _ in assigned.values()}
    print(f'eco_cone: {len(cells)} patch cells on spares in {len(clusters)} clusters, {len(critical)} of them in the count\'s paths, {total:.0f} um of half-perimeter wiring added')


def register_name(source):
    return 'reg_' + re.sub(r'\W', '_', source).strip('_')


def names(arguments):
    """The spare flop of each new register and the register's instance name in the synthesized netlist."""
    ports = {}
    for line in open(arguments.map):
        kind, port, base, pin = line.rstrip('\n').split('\t')
        if kind == 'register':
            ports[port] = base
    instances = {}
    for line in open(arguments.registers):
        if line.startswith('#'):
            continue
        source, fate, instance, *_ = line.rstrip('\n').split('\t')
        if fate == 'kept':
            instances[source] = instance
    pairs = []
    for line in open(arguments.report):
        fields = line.rstrip('\n').split('\t')
        match = re.match(r'(reg_\w+?)\$', fields[0])
        if fields[0] == 'cell' or not match:
            continue
        source = ports.get(match.group(1))
        if source is None or source not in instances:
            fail(f'{fields[0]} names no register of the synthesized netlist')
        pairs.append((fields[2], instances[source]))
    if len(pairs) != len(ports):
        fail(f'{len(pairs)} spare flops for {len(ports)} new registers')
    with open(arguments.out, 'w') as handle:
        handle.write(''.join(f'{spare} {instance}\n' for spare, instance in sorted(pairs)))
    print(f'eco_cone: {len(pairs)} spare flops named')


def delays(arguments):
    """The patch's constraints with each input delayed as its base nets arrive in the layout, on the
    patch's own clock, so that synthesis puts the late inputs near the outputs."""
    text = open(arguments.sdc_in).read()
    patch_period = float(re.search(r'create_clock\s.*-period\s+([0-9.]+)', text).group(1))
    base_period = float(re.search(r'^set clk_period ([0-9.]+)', open(arguments.base_sdc).read(), re.M).group(1))
    # a patch input joins copies that arrive within the placer's margin of the earliest one
    late = {}
    for line in open(arguments.arrivals):
        port, net, arrival = line.rstrip('\n').split('\t')
        if port == 'port' or arrival == '-':
            continue
        late[port] = min(late.get(port, math.inf), float(arrival))
    late = {port: value + arguments.lateness for port, value in late.items()}
    lines = ['', '# inputs as their base nets arrive at SS in the routed layout, on the patch\'s clock']
    for port in sorted(late, key=lambda port: int(port.split('_')[1])):
        delay = min(late[port] * patch_period / base_period, patch_period - arguments.last_gate)
        lines.append(f'set_input_delay {delay:.0f} -clock clk [get_ports {port}]')
    with open(arguments.out, 'w') as handle:
        handle.write(text.rstrip('\n') + '\n' + '\n'.join(lines) + '\n')
    print(f'eco_cone: {len(late)} patch inputs delayed as they arrive')


def main():
    if sys.argv[1:2] == ['delays']:
        parser = argparse.ArgumentParser()
        parser.add_argument('step')
        parser.add_argument('--arrivals', required=True)
        parser.add_argument('--sdc-in', required=True)
        parser.add_argument('--base-sdc', required=True, help='block constraints that set clk_period')
        parser.add_argument('--lateness', type=float, default=40.0, help='ps after the earliest copy of an input that the placer accepts')
        parser.add_argument('--last-gate', type=float, default=30.0, help='ps of the patch clock left after the latest input at least')
        parser.add_argument('--out', required=True)
        delays(parser.parse_args())
        return
    if sys.argv[1:2] == ['names']:
        parser = argparse.ArgumentParser()
        parser.add_argument('step')
        parser.add_argument('--map', required=True)
        parser.add_argument('--report', required=True)
        parser.add_argument('--registers', required=True)
        parser.add_argument('--out', required=True)
        names(parser.parse_args())
        return
    if sys.argv[1:2] == ['place']:
        parser = argparse.ArgumentParser()
        parser.add_argument('step')
        parser.add_argument('--layout', required=True, help='DEF of the base layout')
        parser.add_argument('--lef-list', required=True)
        parser.add_argument('--patch-netlist', required=True)
        parser.add_argument('--map', required=True)
        parser.add_argument('--stand-in', action='append', default=[],
                            help="'PATCH_MASTER SPARE_MASTER [PIN=SPARE_PIN[,SPARE_PIN]]...', in order of preference")
        parser.add_argument('--stand-in-cost', type=float, default=4.0, help='um added for each step down the order')
        parser.add_argument('--stand-in-file', help='stand-ins, one a line as for --stand-in')
        parser.add_argument('--moves', type=int, default=200000)
        parser.add_argument('--late-registers', nargs='*', default=[], help='RTL registers whose paths the constraints give several cycles')
        parser.add_argument('--sdc-in', help='constraints of the patch, with @NAME for a new register of the RTL')
        parser.add_argument('--sdc-out', help='those constraints with the spares that hold the registers')
        parser.add_argument('--group-fanout', type=int, default=8, help='nets of more cells do not join a group')
        parser.add_argument('--inverter-master', default='INVx2_ASAP7_75t_L', help='the patch master whose stand-ins serve in pairs where no buffer is near')
        parser.add_argument('--buffer-master', default='BUFx2_ASAP7_75t_L', help='the patch master whose stand-ins serve as buffers')
        parser.add_argument('--buffer-span', type=float, default=70.0, help='um of half-perimeter that a patch cell drives at most')
        parser.add_argument('--buffer-reach', type=float, default=100.0, help='um of half-perimeter that a spare buffer drives at most')
        parser.add_argument('--weak-buffer-span', type=float, default=50.0, help='um of half-perimeter that an x1 spare drives at most')
        parser.add_argument('--middle-buffer-span', type=float, default=70.0, help='um of half-perimeter that an x2 spare drives at most')
        parser.add_argument('--untimed-buffer-offset', type=float, default=60.0, help='um to the buffer that keeps a base net without a clk arrival apart, at most')
        parser.add_argument('--buffer-offset', type=float, default=25.0, help='um from where a buffer is wanted to the free spare that it would take, at most')
        parser.add_argument('--buffer-depth', type=int, default=2, help='buffer levels added on a net at most')
        parser.add_argument('--buffer-cost', type=float, default=20.0, help='um added for each step down the buffer stand-ins')
        parser.add_argument('--move-radius', type=float, default=30.0)
        parser.add_argument('--start-temperature', type=float, default=5.0)
        parser.add_argument('--target-weight', type=float, default=4.0, help='weight of the nets in the target pins\' fan-in')
        parser.add_argument('--critical-weight', type=float, default=4.0, help='weight of the nets in the new registers\' fan-in')
        parser.add_argument('--nearest', type=int, default=40, help='spares tried for each cell in the first assignment')
        parser.add_argument('--weak-cost', type=float, default=30.0, help='um added to the distance of a copy with a weak driver')
        parser.add_argument('--strong-drive', type=int, default=4, help='drive strength of a base driver that serves the patch without a buffer, at least')
        parser.add_argument('--weak-isolate-span', type=float, default=5.0, help='um of half-perimeter beyond which a weak base driver with base loads serves the patch through a buffer')
        parser.add_argument('--isolate-span', type=float, default=15.0, help='um of half-perimeter to a base net\'s driver beyond which the patch joins it through a buffer')
        parser.add_argument('--flop-fanout', type=int, default=4, help='gates that an x1 spare or a spare flop drives without a buffer beside it, at most')
        parser.add_argument('--slice-width', type=int, default=8, help='registers of one name that go to clusters by bit, at least')
        parser.add_argument('--taps', help='base nets equal to each patch input, from the cone step')
        parser.add_argument('--arrivals', help='arrival of each of those nets in the base layout')
        parser.add_argument('--tree-copies', type=int, default=8, help='copies of an input beyond which every copy serves, whenever it arrives')
        parser.add_argument('--tap-lateness', type=float, default=40.0, help='ps after the earliest copy that a copy may arrive and still serve')
        parser.add_argument('--tap-loads', type=int, default=3, help='patch loads added to one base net at most')
        parser.add_argument('--tcl', required=True)
        parser.add_argument('--report', required=True)
        place(parser.parse_args())
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed netlist of the base layout')
    parser.add_argument('--base-registers', required=True)
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--patched-registers', required=True)
    parser.add_argument('--libs', required=True)
    parser.add_argument('--held', nargs='*', default=['scan_en', 'test_mode'])
    parser.add_argument('--inserted', nargs='*', default=['scan_out*'], help='outputs that only the layout drives')
    parser.add_argument('--scope', nargs='+', required=True, help='instances of the modules that the patch changes')
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--cone-limit', type=int, default=20000, help='nets in a cone that the solver is given at most')
    parser.add_argument('--select-tries', type=int, default=24, help='rare nets of a changed cone tried as its select')
    parser.add_argument('--rtl', required=True, help='patch module to write')
    parser.add_argument('--map', required=True, help='patch ports to write')
    parser.add_argument('--rectify-depth', type=int, default=3, help='gate levels before a changed input searched for a pin that takes the change instead')
    parser.add_argument('--taps', help='base nets equal to each patch input, to write')
    parser.add_argument('--tap-limit', type=int, default=2000, help='nets of the same signature tried for each input at most')
    find(parser.parse_args())


if __name__ == '__main__':
    main()
