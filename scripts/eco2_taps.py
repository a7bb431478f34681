#!/usr/bin/env python3
"""Find the nets that release 1.4's change taps in release 1.3's netlist."""

import argparse
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_liberty(path):
    """Cells with their output functions, and the cells that hold state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r'[{}]').search(text, index)
            depth += 1 if brace.group() == '{' else -1
            index = brace.end()
        body = text[start:index]
        state = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 400]
            direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
            if direction and direction.group(1) == 'output':
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == 'input':
                inputs.append(pin.group(1))
        cells[name] = {'state': state, 'outputs': outputs, 'inputs': inputs}
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over a dict of pin values."""
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', function)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(f'({expression}) & MASK', function, 'eval')


def clean(name):
    return name.strip().lstrip('\\').strip()


def read_netlist(path, cells):
    """Instances with their pin nets, and net aliases from assign statements."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    aliases = {}
    ports = set()
    for match in re.finditer(r'\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);', text):
        width = match.group(2)
        for name in match.group(3).split(','):
            name = clean(name)
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f'{name}[{bit}]')
            else:
                ports.add(name)
    for match in re.finditer(r'\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;', text):
        aliases[clean(match.group(1))] = clean(match.group(2))
    instance = re.compile(r'\b(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S)
    for match in instance.finditer(text):
        master = match.group(1)
        if master not in cells:
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(match.group(2))] = (master, pins)
    return instances, aliases, ports


class Netlist:
    def __init__(self, netlist, liberty, seed):
        self.cells = read_liberty(liberty)
        self.instances, self.aliases, self.ports = read_netlist(netlist, self.cells)
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.sources = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell['state'] or not cell['outputs']:
                continue
            if any(function is None for function in cell['outputs'].values()):
                continue
            self.gates.append(name)
        self.gate_set = set(self.gates)
        self.order = self.sort_gates()
        self.functions = {}
        for name in self.order:
            master = self.instances[name][0]
            for pin, function in self.cells[master]['outputs'].items():
                self.functions[(master, pin)] = compile_function(function)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def sort_gates(self):
        """Gates in an order in which every input is known before use."""
        gate_of_net = {}
        for name in self.gates:
            master, pins = self.instances[name]
            for pin in self.cells[master]['outputs']:
                if pin in pins:
                    gate_of_net[pins[pin]] = name
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SystemExit(f'combinational loop through {name}')
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin in self.cells[master]['inputs']:
                    source = gate_of_net.get(self.net(pins.get(pin, '')))
                    if source and state.get(source) != 2:
                        stack.append((source, False))
        return order

    def register(self, pattern):
        """The one register instance whose name matches the pattern."""
        found = [name for name, (master, _) in self.instances.items()
                 if self.cells[master]['state'] and re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f'{len(found)} registers match {pattern}: {found[:4]}')
        return found[0]

    def simulate(self, forced):
        """Values of every net for random states, with some register outputs forced."""
        values = {'1\'b0': 0, '1\'b1': MASK}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if not (cell['state'] or name not in self.gate_set):
                continue
            for pin in cell['outputs']:
                if pin not in pins:
                    continue
                function = cell['outputs'][pin]
                if function in ('0', '1'):
                    values[pins[pin]] = 0 if function == '0' else MASK
                    continue
                key = (name, pin)
                if key not in self.state_values:
                    self.state_values[key] = self.random.getrandbits(WIDTH)
                values[pins[pin]] = self.state_values[key]
            if cell['state'] and name in forced:
                value = MASK if forced[name] else 0
                for pin, function in cell['outputs'].items():
                    if pin in pins:
                        values[pins[pin]] = value if function == 'IQ' else value ^ MASK
        for port in self.ports:
            if port not in values:
                key = ('port', port)
                if key not in self.state_values:
                    self.state_values[key] = self.port_value(port)
                values[port] = self.state_values[key]
        for name in self.order:
            master, pins = self.instances[name]
            inputs = {pin: values.get(self.net(pins.get(pin, '')), 0) for pin in self.cells[master]['inputs']}
            for pin in self.cells[master]['outputs']:
                if pin in pins:
                    values[pins[pin]] = eval(self.functions[(master, pin)], {'MASK': MASK, 'v': inputs})
        for alias in self.aliases:
            values[alias] = values.get(self.net(alias), 0)
        return values

    def port_value(self, port):
        """Random port values, with the upper APB address bits mostly low so that decodes are reached."""
        value = self.random.getrandbits(WIDTH)
        bit = re.fullmatch(r'apb_paddr\[(\d+)\]', port)
        if bit and int(bit.group(1)) >= 4:
            value &= self.random.getrandbits(WIDTH) & self.random.getrandbits(WIDTH) & self.random.getrandbits(WIDTH)
        return value

    def pin_net(self, instance, pin):
        return self.net(self.instances[instance][1][pin])


def find(netlist, runs, target, exclude):
    """Nets equal to the target in every run, or to its complement."""
    found = []
    for net in runs[0]:
        if net in exclude or net.startswith('1\''):
            continue
        if all(run.get(net) in (0, MASK) for run in runs):
            continue
        if all(run.get(net) == value for run, value in zip(runs, target)):
            found.append((net, 'true'))
        elif all(run.get(net) == value ^ MASK for run, value in zip(runs, target)):
            found.append((net, 'complement'))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('liberty')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    print(f'Reading {arguments.netlist}')
    design = Netlist(arguments.netlist, arguments.liberty, arguments.seed)
    design.state_values = {}
    print(f'  {len(design.instances)} instances, {len(design.order)} gates')
    lines = []
    problems = 0

    # Taps whose value is a register's enable: the register loads its source when the net says so
    loads = [
        ('interval_load', r'u_sequencer\.interval_average\[0\]\$\w+', r'u_apb_regs\.average\[0\]\$\w+'),
        ('record_load', r'u_sequencer\.record_average\[0\]\$\w+', r'u_sequencer\.interval_average\[0\]\$\w+'),
    ]
    for tap, target_name, source_name in loads:
        target = design.register(target_name)
        source = design.register(source_name)
        data = design.pin_net(target, 'D')
        print(f'Finding {tap}: the net that loads {source} into {target}')
        runs = []
        expected = []
        for held, new in ((0, 1), (1, 0)):
            values = design.simulate({target: held, source: new})
            enable = values[data] if new else values[data] ^ MASK
            runs.append(values)
            expected.append(enable)
        if expected[0] != expected[1]:
            print(f'  FAIL: {target} does not load {source} under one enable')
            problems += 1
            continue
        candidates = find(design, runs, expected, {data})
        for net, polarity in sorted(candidates):
            fanout = len(design.loads.get(net, []))
            print(f'  {polarity:10s} {net} (fanout {fanout})')
            lines.append(f'{tap} {polarity} {net} {fanout}')
        if not candidates:
            print(f'  FAIL: no net carries {tap}')
            problems += 1

    # The ID read: the term of the read data's bit 1 that no register feeds
    target = design.register(r'u_apb_regs\.apb_prdata\[1\]\$\w+')
    zeroed = {design.register(r'u_apb_regs\.average\[1\]\$\w+'): 0, design.register(r'u_apb_regs\.records\[1\]\$\w+'): 0}
    data = design.pin_net(target, 'D')
    print(f'Finding id_read: {target} with CONFIG and STATUS bit 1 at 0')
    values = design.simulate(zeroed)
    expected = values[data]
    if expected == 0:
        print('  FAIL: the ID read never sets bit 1')
        problems += 1
    candidates = find(design, [values], [expected], {data})
    for net, polarity in sorted(candidates):
        fanout = len(design.loads.get(net, []))
        print(f'  {polarity:10s} {net} (fanout {fanout})')
        lines.append(f'id_read {polarity} {net} {fanout}')
    if not candidates:
        cone = set()
        frontier = [data]
        for _ in range(6):
            next_frontier = []
            for net in frontier:
                if net not in design.driver:
                    continue
                name, _ = design.driver[net]
                master, pins = design.instances[name]
                if design.cells[master]['state']:
                    continue
                for pin in design.cells[master]['inputs']:
                    if pin in pins and pins[pin] not in cone:
                        cone.add(design.net(pins[pin]))
                        next_frontier.append(design.net(pins[pin]))
            frontier = next_frontier
        pairs = []
        cone = sorted(net for net in cone if net in values)
        for index, first in enumerate(cone):
            for second in cone[index + 1:]:
                a, b = values[first], values[second]
                if (~(a | b)) & MASK == expected:
                    pairs.append(('nor', first, second))
                elif a & b == expected:
                    pairs.append(('and', first, second))
        for kind, first, second in pairs:
            fanouts = (len(design.loads.get(first, [])), len(design.loads.get(second, [])))
            print(f'  {kind} of {first} and {second} (fanouts {fanouts[0]}, {fanouts[1]})')
            lines.append(f'id_read {kind} {first} {second} {fanouts[0]} {fanouts[1]}')
        if not pairs:
            print('  FAIL: no net or pair of nets carries id_read')
            problems += 1

    with open(arguments.out, 'w') as out:
        out.write('# Nets that release 1.4 taps, found by simulation of release 1.3\'s netlist: tap polarity net(s) fanout(s)\n')
        out.write('\n'.join(lines) + '\n')
    if problems:
        print(f'TAPS FAIL: {problems} taps not found')
        sys.exit(1)
    print(f'Wrote {arguments.out}')


if __name__ == '__main__':
    main()
