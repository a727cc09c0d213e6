#!/usr/bin/env python3
"""Binds a metal-only patch module to the routed netlist.

check:  proves that each released net named in the binding file computes the
        function given there, over the register outputs it depends on, and
        writes the patch module's synthesis input with its ports renamed.
search: lists released nets whose function is an AND of literals of the given
        register outputs, for writing a binding.
"""
import argparse
import re
import sys

LIBERTY_OPS = str.maketrans({'!': '~', '*': '&', '+': '|'})


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    direction = None
    for line in open(path):
        m = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if m:
            name = m.group(1)
            cells[name] = {'inputs': [], 'outputs': {}, 'sequential': False}
            continue
        if name is None:
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            cells[name]['sequential'] = True
        m = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if m:
            pin = m.group(1)
            direction = None
            continue
        m = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if m and pin:
            direction = m.group(1)
            if direction == 'input':
                cells[name]['inputs'].append(pin)
            continue
        m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if m and pin and direction == 'output':
            cells[name]['outputs'][pin] = m.group(1)
    return cells


def read_netlist(path, top=None):
    """Cell instances of the flat netlist: name, cell and pin to net."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for m in pattern.finditer(text):
        cell, name, body = m.group(1), m.group(2), m.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pm in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)', body):
            net = (pm.group(2) or '').strip()
            pins[pm.group(1)] = net.lstrip('\\')
        instances.append((name.lstrip('\\'), cell, pins))
    return instances


class Evaluator:
    """Functions of nets over a set of variables, as bit-parallel integers."""

    def __init__(self, cells, instances, variables):
        self.cells = cells
        self.driver = {}
        for name, cell, pins in instances:
            info = cells.get(cell)
            if info is None:
                continue
            for pin, function in info['outputs'].items():
                net = pins.get(pin)
                if net:
                    self.driver[net] = (name, cell, pins, function, info['sequential'])
        self.count = len(variables)
        self.mask = (1 << (1 << self.count)) - 1
        self.patterns = {}
        self.values = {}
        for index, net in enumerate(variables):
            self.values[net] = self.pattern(index)
        self.failed = set()

    def pattern(self, index):
        if index not in self.patterns:
            block = 1 << index
            value = ((1 << block) - 1) << block
            width = block * 2
            while width < 1 << self.count:
                value |= value << width
                width *= 2
            self.patterns[index] = value
        return self.patterns[index]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.failed:
            return None
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.failed:
                stack.pop()
                continue
            entry = self.driver.get(current)
            if entry is None or entry[4]:
                self.failed.add(current)
                stack.pop()
                continue
            name, cell, pins, function, _ = entry
            pending = [pins.get(p) for p in self.cells[cell]['inputs']
                       if pins.get(p) and pins.get(p) not in self.values and pins.get(p) not in self.failed]
            if pending:
                if any(p in stack for p in pending):
                    self.failed.add(current)
                    stack.pop()
                    continue
                stack.extend(pending)
                continue
            scope = {}
            ok = True
            for pin in self.cells[cell]['inputs']:
                source = pins.get(pin)
                if not source or source in self.failed:
                    ok = False
                    break
                scope[pin] = self.values[source]
            stack.pop()
            if not ok:
                self.failed.add(current)
                continue
            if function.strip() in ('0', '1'):
                self.values[current] = self.mask if function.strip() == '1' else 0
                continue
            expression = function.translate(LIBERTY_OPS)
            result = eval(expression, {}, scope)
            self.values[current] = result & self.mask
        return self.values.get(net)


def literals_of(value, evaluator, variables):
    """Literals that the function implies, when it is their AND."""
    if value == 0:
        return None
    implied = []
    for index, net in enumerate(variables):
        bit = evaluator.pattern(index)
        if value & ~bit & evaluator.mask == 0:
            implied.append((net, 1))
        elif value & bit == 0:
            implied.append((net, 0))
    cube = evaluator.mask
    for net, level in implied:
        bit = evaluator.pattern(variables.index(net))
        cube &= bit if level else ~bit & evaluator.mask
    return implied if cube == value else None


def parse_function(text, names):
    """An AND of literals written as 'INSTANCE/PIN' or '!INSTANCE/PIN'."""
    literals = []
    for term in text.split('&'):
        term = term.strip()
        level = 0 if term.startswith('!') else 1
        target = term.lstrip('!').strip()
        if target not in names:
            raise SystemExit(f'metal patch: {target} is not a register output of the binding')
        literals.append((names[target], level))
    return literals


def read_binding(path):
    binding = {'variable': [], 'target': None, 'term': None, 'ports': []}
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        kind = fields[0]
        if kind == 'variable' and len(fields) == 2:
            binding['variable'].append(fields[1])
        elif kind in ('target', 'term') and len(fields) >= 2:
            binding[kind] = line.split(None, 1)[1]
        elif kind in ('input', 'next', 'output') and len(fields) == 3:
            binding['ports'].append((kind, fields[1], fields[2]))
        else:
            raise SystemExit(f'metal patch: {path}:{number}: cannot read "{line}"')
    return binding


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['check', 'search'])
    parser.add_argument('netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--binding', required=True)
    parser.add_argument('--target')
    parser.add_argument('--pairs', default='60')
    parser.add_argument('--out')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    binding = read_binding(args.binding)
    if not binding['variable']:
        raise SystemExit('metal patch: the binding names no register output')
    pins_by_instance = {name: pins for name, _, pins in instances}

    def net_of(target):
        if '/' in target:
            instance, pin = target.rsplit('/', 1)
            if pin not in pins_by_instance.get(instance, {}):
                raise SystemExit(f'metal patch: no pin {target} in {args.netlist}')
            return pins_by_instance[instance][pin]
        return target

    variable_names = binding['variable']
    variables = [net_of(target) for target in variable_names]
    names = dict(zip(variables, variable_names))
    evaluator = Evaluator(cells, instances, variables)

    if args.mode == 'search' and args.target:
        target = evaluator.mask
        literals = parse_function(args.target, {v: k for k, v in names.items()})
        for net, level in literals:
            bit = evaluator.pattern(variables.index(net))
            target &= bit if level else evaluator.mask ^ bit
        rows = []
        for net in sorted(evaluator.driver):
            value = evaluator.value(net)
            if value is None:
                continue
            for polarity, function in (('', value), ('!', evaluator.mask ^ value)):
                if target & ~function & evaluator.mask:
                    continue
                rest = list(literals)
                for literal in list(rest):
                    trial = function
                    for other in rest:
                        if other == literal:
                            continue
                        bit = evaluator.pattern(variables.index(other[0]))
                        trial &= bit if other[1] else evaluator.mask ^ bit
                    if trial == target:
                        rest.remove(literal)
                rows.append((len(rest), polarity + net, rest))
        rows.sort()
        for count, net, rest in rows[:40]:
            text = ' & '.join(('' if level else '!') + names[name] for name, level in rest)
            print(f'{net}  {count}  {text}')

        # Pairs of released nets, each implied by the target
        def function_of(net):
            value = evaluator.value(net.lstrip('!'))
            return evaluator.mask ^ value if net.startswith('!') else value

        def reduce(function):
            rest = list(literals)
            for literal in list(rest):
                trial = function
                for other in rest:
                    if other == literal:
                        continue
                    bit = evaluator.pattern(variables.index(other[0]))
                    trial &= bit if other[1] else evaluator.mask ^ bit
                if trial == target:
                    rest.remove(literal)
            return rest

        best = rows[:int(args.pairs)]
        pairs = []
        for first in range(len(best)):
            for second in range(first + 1, len(best)):
                a, b = best[first], best[second]
                if set(a[2]) & set(b[2]) == set(a[2]) or set(a[2]) & set(b[2]) == set(b[2]):
                    continue
                rest = reduce(function_of(a[1]) & function_of(b[1]))
                pairs.append((len(rest), a[1], b[1], rest))
        pairs.sort()
        for count, a, b, rest in pairs[:20]:
            text = ' & '.join(('' if level else '!') + names[name] for name, level in rest)
            print(f'pair {a} {b}  {count}  {text}')
        return

    if args.mode == 'search':
        found = 0
        for net in sorted(evaluator.driver):
            value = evaluator.value(net)
            if value is None:
                continue
            for polarity, function in (('', value), ('!', evaluator.mask ^ value)):
                implied = literals_of(function, evaluator, variables)
                if implied and len(implied) >= 2:
                    text = ' & '.join(('' if level else '!') + names[name] for name, level in implied)
                    print(f'{polarity}{net}  {len(implied)}  {text}')
                    found += 1
        print(f'metal patch: {found} released nets are ANDs of two or more literals', file=sys.stderr)
        return

    # The term that the patch module builds from its inputs must equal the
    # target, over every value of the register outputs
    if not binding['target'] or not binding['term']:
        raise SystemExit('metal patch: the binding needs a target and a term')
    target = evaluator.mask
    for net, level in parse_function(binding['target'], {v: k for k, v in names.items()}):
        bit = evaluator.pattern(variables.index(net))
        target &= bit if level else evaluator.mask ^ bit
    ports = {}
    for kind, port, where in binding['ports']:
        net = net_of(where)
        if kind != 'output' and net not in evaluator.driver and net not in variables:
            raise SystemExit(f'metal patch: {where} has no driver in {args.netlist}')
        ports[port] = (kind, where, net)
        print(f'{kind:6s} {port:18s} {where} (net {net})')
    term = evaluator.mask
    for factor in binding['term'].split('&'):
        factor = factor.strip()
        port = factor.lstrip('!')
        if port not in ports or ports[port][0] != 'input':
            raise SystemExit(f'metal patch: term factor {port} is not an input of the binding')
        value = evaluator.value(ports[port][2])
        if value is None:
            raise SystemExit(f'metal patch: {ports[port][1]} depends on more than the listed register outputs')
        term &= evaluator.mask ^ value if factor.startswith('!') else value
    if term != target:
        missing = bin(target & ~term & evaluator.mask).count('1')
        extra = bin(term & ~target & evaluator.mask).count('1')
        raise SystemExit(f'metal patch: the term differs from the target ({missing} values missing, {extra} extra of {1 << len(variables)})')
    print(f'metal patch: term equals the target over all {1 << len(variables)} values of {len(variables)} register outputs')
    if args.out:
        with open(args.out, 'w') as out:
            for port, (kind, where, net) in ports.items():
                out.write(f'{kind} {port} {net} {where}\n')


if __name__ == '__main__':
    main()
