#!/usr/bin/env python3
# Functional ECO patch between two gate netlists

import argparse
import gzip
import random
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

START = time.time()


class Failure(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


# Boolean functions of the library

class FunctionParser:
    TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\S")

    def __init__(self, text):
        self.text = text
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.variables = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        expression = self.disjunction()
        if self.peek() is not None:
            raise Failure(f"unparsed function '{self.text}' at '{self.peek()}'")
        return expression

    def disjunction(self):
        left = self.conjunction()
        while self.peek() in ('+', '|'):
            self.take()
            left = f"({left}|{self.conjunction()})"
        return left

    def conjunction(self):
        left = self.exclusive()
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
            elif token is None or token in ('+', '|', ')', '^', "'"):
                return left
            left = f"({left}&{self.exclusive()})"

    def exclusive(self):
        left = self.unary()
        while self.peek() == '^':
            self.take()
            left = f"({left}^{self.unary()})"
        return left

    def unary(self):
        if self.peek() == '!':
            self.take()
            return f"(mask^{self.unary()})"
        value = self.primary()
        while self.peek() == "'":
            self.take()
            value = f"(mask^{value})"
        return value

    def primary(self):
        token = self.take()
        if token == '(':
            value = self.disjunction()
            if self.take() != ')':
                raise Failure(f"unbalanced function '{self.text}'")
            return value
        if token == '0':
            return '0'
        if token == '1':
            return 'mask'
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise Failure(f"unparsed function '{self.text}' at '{token}'")
        if token not in self.variables:
            self.variables.append(token)
        return f"v{self.variables.index(token)}"


def compile_function(text):
    parser = FunctionParser(text)
    expression = parser.parse()
    arguments = ''.join(f", v{i}" for i in range(len(parser.variables)))
    return eval(f"lambda mask{arguments}: {expression}"), parser.variables


# Liberty reader

LIBERTY_PATTERN = re.compile(
    r'(\{)|(\})'
    r'|^[ \t]*(cell|pin|bus|type|ff|latch|statetable|ff_bank|latch_bank)[ \t]*\(([^)]*)\)'
    r'|^[ \t]*(direction|function|next_state|clocked_on|clear|preset|bus_type|bit_from|bit_to'
    r'|clock_gating_integrated_cell|clock_gate_clock_pin|clock)[ \t]*:[ \t]*("[^"]*"|[^;\n]*)',
    re.M)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = 'unknown'
        self.reason = ''
        self.directions = {}
        self.buses = {}
        self.pin_order = []
        self.functions = {}
        self.clock_pins = set()
        self.next_state = None
        self.state_outputs = {}
        self.observed = []

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']


def new_frame(kind, arguments):
    names = [name.strip().strip('"').strip() for name in arguments.split(',')]
    return {'kind': kind, 'names': names, 'attributes': {}, 'pins': [], 'buses': [], 'groups': []}


def read_liberty(paths):
    frames = {}
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt', encoding='utf-8', errors='replace') as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        stack = []
        pending = None
        for match in LIBERTY_PATTERN.finditer(text):
            opening, closing, group, arguments, attribute, value = match.groups()
            if opening:
                stack.append(pending or new_frame('other', ''))
                pending = None
            elif closing:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                frame = stack.pop()
                parent = stack[-1] if stack else None
                kind = frame['kind']
                if kind == 'cell':
                    frames.setdefault(frame['names'][0], frame)
                elif kind == 'type':
                    types[frame['names'][0]] = frame['attributes']
                elif parent is None:
                    continue
                elif kind == 'pin':
                    parent['pins'].append(frame)
                elif kind == 'bus':
                    parent['buses'].append(frame)
                elif kind in ('ff', 'latch', 'statetable', 'ff_bank', 'latch_bank'):
                    parent['groups'].append(frame)
            elif group:
                pending = new_frame(group, arguments)
            else:
                pending = None
                if stack:
                    stack[-1]['attributes'][attribute] = value.strip().strip('"').strip()
        if stack:
            raise Failure(f"{path}: unbalanced braces at the end")
    return {name: build_master(name, frame, types) for name, frame in frames.items()}


def build_master(name, frame, types):
    master = Master(name)
    attributes = {}
    for pin in frame['pins']:
        for pin_name in pin['names']:
            master.directions[pin_name] = pin['attributes'].get('direction')
            master.pin_order.append(pin_name)
            attributes[pin_name] = pin['attributes']
    for bus in frame['buses']:
        bus_name = bus['names'][0]
        bus_type = types.get(bus['attributes'].get('bus_type'))
        if bus_type is None or 'bit_from' not in bus_type or 'bit_to' not in bus_type:
            master.reason = f"bus {bus_name} has no known bus_type"
            return master
        first, last = int(bus_type['bit_from']), int(bus_type['bit_to'])
        step = 1 if last >= first else -1
        bits = [f"{bus_name}[{i}]" for i in range(first, last + step, step)]
        direction = bus['attributes'].get('direction')
        if direction is None and bus['pins']:
            direction = bus['pins'][0]['attributes'].get('direction')
        for bit in bits:
            master.directions[bit] = direction
            attributes[bit] = bus['attributes']
        master.buses[bus_name] = bits
        master.pin_order.append(bus_name)
    master.directions = {pin: direction for pin, direction in master.directions.items() if direction != 'internal'}
    master.pin_order = [pin for pin in master.pin_order if pin in master.directions or pin in master.buses]
    if any(direction not in ('input', 'output') for direction in master.directions.values()):
        master.reason = 'pin direction other than input or output'
        return master
    inputs = master.inputs()
    outputs = master.outputs()
    for pin in inputs:
        if attributes[pin].get('clock') == 'true' or attributes[pin].get('clock_gate_clock_pin') == 'true':
            master.clock_pins.add(pin)
    group_kinds = [group['kind'] for group in frame['groups']]

    # Classify flops, clock gates, black boxes and gates
    if any(kind in ('latch', 'ff_bank', 'latch_bank') for kind in group_kinds) or group_kinds.count('ff') > 1:
        master.reason = 'latch or multi-bit storage'
    elif 'ff' in group_kinds:
        flop = frame['groups'][group_kinds.index('ff')]
        if 'clear' in flop['attributes'] or 'preset' in flop['attributes']:
            master.reason = 'flop with asynchronous clear or preset'
            return master
        state_name, inverse_name = (flop['names'] + [''])[:2]
        function, variables = compile_function(flop['attributes'].get('next_state', ''))
        if 'D' not in inputs or any(variable not in inputs for variable in variables):
            master.reason = 'flop without a D pin or with an unknown next_state'
            return master
        master.clock_pins |= set(compile_function(flop['attributes'].get('clocked_on', '0'))[1])

        # Find whether the first state variable holds D or its complement
        probe = [1 if variable == 'D' else 0 for variable in variables]
        high = function(1, *probe)
        probe = [0 for variable in variables]
        low = function(1, *probe)
        if (high, low) == (1, 0):
            master.next_state = (function, variables)
            positive = True
        elif (high, low) == (0, 1):
            master.next_state = (lambda mask, *values, inner=function: mask ^ inner(mask, *values), variables)
            positive = False
        else:
            master.reason = 'flop next_state does not follow D'
            return master
        for pin in outputs:
            text = attributes[pin].get('function')
            if text is None:
                master.reason = f"flop output {pin} without function"
                return master
            output_function, output_variables = compile_function(text)
            if any(variable not in (state_name, inverse_name) for variable in output_variables):
                master.reason = f"flop output {pin} depends on pins"
                return master

            def state_output(state, mask, inner=output_function, names=output_variables, positive=positive):
                first = state if positive else mask ^ state
                values = {state_name: first, inverse_name: mask ^ first}
                return inner(mask, *[values[name] for name in names])
            master.state_outputs[pin] = state_output
        master.observed = list(variables)
        master.kind = 'flop'
    elif frame['attributes'].get('clock_gating_integrated_cell'):
        master.kind = 'gate'
        master.observed = [pin for pin in inputs if pin not in master.clock_pins]
    elif 'statetable' in group_kinds:
        master.reason = 'state table without clock gating'
    elif outputs and all(attributes[pin].get('function') for pin in outputs):
        for pin in outputs:
            function, variables = compile_function(attributes[pin]['function'])
            if any(variable not in inputs for variable in variables):
                master.reason = f"output {pin} depends on internal state"
                return master
            master.functions[pin] = (function, variables)
        master.kind = 'logic'
    elif outputs and not any(attributes[pin].get('function') for pin in outputs):
        master.kind = 'box'
        master.observed = list(inputs)
    elif not outputs:
        master.kind = 'none'
    else:
        master.reason = 'some outputs without function'
    return master


# Verilog reader

VERILOG_PATTERN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<bad>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
BIT_NAME = re.compile(r'(.*)\[(\d+)\]$')
CONSTANTS = ("1'b0", "1'b1")


class Cell:
    def __init__(self, master, pins, sequence):
        self.master = master
        self.pins = pins
        self.sequence = sequence

    def copy(self):
        return Cell(self.master, dict(self.pins), list(self.sequence))


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.statements = []
        self.raw = {}
        self.cells = {}
        self.tokenize()
        self.parse()

    def line(self, position):
        return self.text.count('\n', 0, position) + 1

    def tokenize(self):
        self.kinds, self.values, self.starts = [], [], []
        for match in VERILOG_PATTERN.finditer(self.text):
            kind = match.lastgroup
            if kind == 'skip':
                continue
            if kind == 'bad':
                raise Failure(f"{self.path}:{self.line(match.start())}: unparsed character {match.group()!r}")
            self.kinds.append(kind)
            self.values.append(match.group()[1:] if kind == 'escaped' else match.group())
            self.starts.append(match.start())
        self.position = 0

    def error(self, message):
        where = self.starts[min(self.position, len(self.starts) - 1)] if self.starts else 0
        raise Failure(f"{self.path}:{self.line(where)}: {message}")

    def peek(self):
        if self.position >= len(self.values):
            self.error('unexpected end of file')
        return self.kinds[self.position], self.values[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, symbol):
        kind, value = self.take()
        if kind != 'symbol' or value != symbol:
            self.position -= 1
            self.error(f"expected '{symbol}', found '{value}'")

    def identifier(self):
        kind, value = self.take()
        if kind not in ('name', 'escaped'):
            self.position -= 1
            self.error(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != 'number' or not value.isdigit():
            self.position -= 1
            self.error(f"expected a number, found '{value}'")
        return int(value)

    def parse(self):
        count = len(self.values)
        while self.position < count:
            first = self.position
            kind, value = self.take()
            if kind == 'name' and value == 'module':
                if self.module is not None:
                    self.error('more than one module')
                self.module = self.identifier()
                if self.peek() == ('symbol', '('):
                    self.take()
                    while self.peek() != ('symbol', ')'):
                        self.ports.append(self.identifier())
                        if self.peek() == ('symbol', ','):
                            self.take()
                    self.take()
                self.expect(';')
                statement = ('header', None)
            elif kind == 'name' and value in ('input', 'output', 'inout', 'wire'):
                if value == 'inout':
                    self.error('inout ports are not supported')
                if self.peek() == ('name', 'wire'):
                    self.take()
                bounds = None
                if self.peek() == ('symbol', '['):
                    self.take()
                    msb = self.number()
                    self.expect(':')
                    lsb = self.number()
                    self.expect(']')
                    bounds = (msb, lsb)
                while True:
                    name = self.identifier()
                    if bounds:
                        self.vectors[name] = bounds
                    if value != 'wire':
                        self.directions[name] = value
                    kind_next, value_next = self.take()
                    if value_next == ';':
                        break
                    if value_next != ',':
                        self.position -= 1
                        self.error(f"unexpected '{value_next}' in a declaration")
                statement = ('declaration', None)
            elif kind == 'name' and value == 'endmodule':
                statement = ('end', None)
            elif kind == 'name' and value in ('assign', 'supply0', 'supply1', 'tri', 'reg', 'always', 'initial'):
                self.position -= 1
                self.error(f"'{value}' statements are not supported")
            elif kind in ('name', 'escaped'):
                master = value
                if self.peek() == ('symbol', '#'):
                    self.error('parameterized instances are not supported')
                name = self.identifier()
                self.expect('(')
                connections = []
                if self.peek() == ('symbol', ')'):
                    self.take()
                else:
                    while True:
                        self.expect('.')
                        pin = self.identifier()
                        self.expect('(')
                        expression = None
                        if self.peek() != ('symbol', ')'):
                            expression = self.expression()
                        self.expect(')')
                        connections.append((pin, expression))
                        kind_next, value_next = self.take()
                        if value_next == ')':
                            break
                        if value_next != ',':
                            self.position -= 1
                            self.error(f"unexpected '{value_next}' in the connections of {name}")
                self.expect(';')
                if name in self.raw:
                    self.error(f"instance {name} defined twice")
                self.raw[name] = (master, connections)
                statement = ('instance', name)
            else:
                self.position -= 1
                self.error(f"unparsed statement at '{value}'")
            last = self.position - 1
            self.statements.append((statement[0], self.starts[first], self.starts[last] + len(self.values[last]),
                                    statement[1]))
        if self.module is None:
            raise Failure(f"{self.path}: no module")
        missing = [port for port in self.ports if port not in self.directions]
        if missing:
            raise Failure(f"{self.path}: ports without direction: {' '.join(missing[:5])}")

    def expression(self):
        kind, value = self.take()
        if kind == 'symbol' and value == '{':
            items = [self.expression()]
            while self.peek() == ('symbol', ','):
                self.take()
                items.append(self.expression())
            self.expect('}')
            return ('concat', items)
        if kind == 'number':
            return ('const', value)
        if kind in ('name', 'escaped'):
            if self.peek() == ('symbol', '['):
                self.take()
                msb = self.number()
                if self.peek() == ('symbol', ':'):
                    self.take()
                    lsb = self.number()
                    self.expect(']')
                    return ('range', value, msb, lsb)
                self.expect(']')
                return ('bit', value, msb)
            return ('net', value)
        self.position -= 1
        self.error(f"unparsed connection at '{value}'")

    def bits(self, node):
        kind = node[0]
        if kind == 'net':
            if node[1] in self.vectors:
                return self.bits(('range', node[1]) + self.vectors[node[1]])
            return [node[1]]
        if kind == 'bit':
            return [f"{node[1]}[{node[2]}]"]
        if kind == 'range':
            step = -1 if node[2] >= node[3] else 1
            return [f"{node[1]}[{i}]" for i in range(node[2], node[3] + step, step)]
        if kind == 'concat':
            return [bit for item in node[1] for bit in self.bits(item)]
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*(\S+)$", node[1])
        if not match:
            raise Failure(f"{self.path}: unsized constant {node[1]}")
        width = int(match.group(1) or 32)
        digits = match.group(3).replace('_', '')
        if re.search(r'[xXzZ?]', digits):
            raise Failure(f"{self.path}: unknown or floating constant {node[1]}")
        value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()])
        return [CONSTANTS[(value >> i) & 1] for i in range(width - 1, -1, -1)]

    def port_bits(self, port):
        if port in self.vectors:
            return self.bits(('net', port))
        return [port]

    def bind(self, library):
        for name, (master_name, connections) in self.raw.items():
            master = library.get(master_name)
            if master is None:
                raise Failure(f"{self.path}: instance {name} of unknown cell {master_name}")
            if master.kind == 'unknown':
                raise Failure(f"{self.path}: instance {name} of {master_name} has no usable function "
                              f"({master.reason})")
            pins = {}
            sequence = []
            for pin, expression in connections:
                bits = master.pin_bits(pin)
                if pin not in master.buses and pin not in master.directions:
                    raise Failure(f"{self.path}: instance {name} has no pin {pin} in {master_name}")
                sequence.append(pin)
                if expression is None:
                    continue
                nets = self.bits(expression)
                if len(nets) != len(bits):
                    raise Failure(f"{self.path}: pin {name}/{pin} is {len(bits)} bits wide, "
                                  f"connected to {len(nets)}")
                for bit, net in zip(bits, nets):
                    pins[bit] = net
            self.cells[name] = Cell(master_name, pins, sequence)
        self.raw = None


# Circuit model and bit-parallel simulation

class Circuit:
    def __init__(self, netlist, library, holds):
        self.netlist = netlist
        self.library = library
        self.names = []
        self.index = {}
        self.driver = {}
        self.multiple = set()
        self.loads = defaultdict(list)
        self.outputs = {}
        self.gates = []
        self.gate_of_cell = {}
        self.gate_of_net = {}
        self.free = []
        self.observations = {}
        self.observed_pin = {}
        self.clock_nets = set()
        self.scan_nets = set()
        self.problems = []
        self.registers = set()
        self.holds = {}

        # Take ports as free inputs and observations
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                net = self.net(bit)
                if netlist.directions[port] == 'input':
                    self.set_driver(net, ('port', bit))
                    if bit in holds:
                        self.holds[net] = holds[bit]
                    else:
                        self.free.append((net, f"port:{bit}", None))
                else:
                    self.outputs[bit] = net
                    self.loads[net].append((None, bit))
                    self.observations[f"out:{bit}"] = (None, [net])
        for value, name in enumerate(CONSTANTS):
            self.holds[self.net(name)] = value
            self.set_driver(self.index[name], ('const', value))

        # Sort cells into gates, state, clock gates and black boxes
        for name, cell in netlist.cells.items():
            master = library[cell.master]
            for bit, net_name in cell.pins.items():
                net = self.net(net_name)
                if master.directions[bit] == 'output':
                    self.set_driver(net, ('cell', name, bit))
                else:
                    self.loads[net].append((name, bit))
                    if bit in master.clock_pins:
                        self.clock_nets.add(net)
            pins = {bit: self.index[net_name] for bit, net_name in cell.pins.items()}
            if master.kind == 'logic':
                outputs = []
                for bit, (function, variables) in master.functions.items():
                    if bit not in pins:
                        continue
                    arguments = [pins.get(variable) for variable in variables]
                    if None in arguments:
                        self.problems.append((pins[bit], f"input of {name} ({cell.master}) is unconnected"))
                    outputs.append((pins[bit], function, arguments))
                    self.gate_of_net[pins[bit]] = len(self.gates)
                self.gate_of_cell[name] = len(self.gates)
                self.gates.append((name, outputs))
            elif master.kind == 'flop':
                self.registers.add(name)
                for bit, transform in master.state_outputs.items():
                    if bit in pins:
                        self.free.append((pins[bit], f"reg:{name}", transform))
                function, variables = master.next_state
                arguments = [pins.get(variable) for variable in variables]
                if None in arguments:
                    self.problems.append((None, f"register {name} has an unconnected data or scan pin"))
                self.observations[f"next:{name}"] = (function, arguments)
                for variable in variables:
                    self.observed_pin[(name, variable)] = f"next:{name}"
                    if variable != 'D' and variable in pins:
                        self.scan_nets.add(pins[variable])
            elif master.kind in ('gate', 'box'):
                for bit in master.outputs():
                    if bit in pins:
                        self.free.append((pins[bit], f"pin:{name}/{bit}", None))
                for bit in master.observed:
                    if bit in pins:
                        key = f"in:{name}/{bit}"
                        self.observations[key] = (None, [pins[bit]])
                        self.observed_pin[(name, bit)] = key
        self.order_gates()

    def net(self, name):
        net = self.index.get(name)
        if net is None:
            net = len(self.names)
            self.index[name] = net
            self.names.append(name)
        return net

    def set_driver(self, net, driver):
        if net in self.driver:
            self.multiple.add(net)
        else:
            self.driver[net] = driver

    def order_gates(self):
        readers = defaultdict(list)
        waiting = []
        for number, (name, outputs) in enumerate(self.gates):
            sources = {argument for _, _, arguments in outputs for argument in arguments
                       if argument is not None and argument in self.gate_of_net}
            waiting.append(len(sources))
            for source in sources:
                readers[source].append(number)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        self.order = []
        while ready:
            number = ready.pop()
            self.order.append(number)
            for net, _, _ in self.gates[number][1]:
                for reader in readers.get(net, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(self.order) != len(self.gates):
            looped = [self.gates[number][0] for number, count in enumerate(waiting) if count > 0]
            raise Failure(f"{self.netlist.path}: combinational loop through {len(looped)} cells, "
                          f"e.g. {' '.join(looped[:5])}")
        self.rank = [0] * len(self.gates)
        for position, number in enumerate(self.order):
            self.rank[number] = position

    def fanin(self, nets):
        seen = set()
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = self.gate_of_net.get(net)
            if gate is not None:
                for output, _, arguments in self.gates[gate][1]:
                    if output == net:
                        stack.extend(argument for argument in arguments if argument is not None)
        return seen

    def fanout(self, start):
        nets = set()
        gates = set()
        observed = set()
        stack = [start]
        while stack:
            net = stack.pop()
            for cell, bit in self.loads.get(net, ()):
                if cell is None:
                    observed.add(f"out:{bit}")
                    continue
                gate = self.gate_of_cell.get(cell)
                if gate is None:
                    key = self.observed_pin.get((cell, bit))
                    if key:
                        observed.add(key)
                    continue
                if gate in gates:
                    continue
                gates.add(gate)
                for output, _, arguments in self.gates[gate][1]:
                    if output not in nets:
                        nets.add(output)
                        stack.append(output)
        return nets, sorted(gates, key=lambda gate: self.rank[gate]), observed

    def check(self):
        used = self.fanin([net for _, arguments in self.observations.values() for net in arguments])
        messages = [f"net {self.names[net]} is undriven" for net in sorted(used) if net not in self.driver]
        messages += [f"net {self.names[net]} has more than one driver" for net in sorted(used & self.multiple)]
        messages += [message for net, message in self.problems if net is None or net in used]
        if messages:
            raise Failure(f"{self.netlist.path}: {len(messages)} structural errors, e.g. {'; '.join(messages[:5])}")
        return used

    def simulate(self, seed, width):
        mask = (1 << width) - 1
        signatures = [None] * len(self.names)
        for net, value in self.holds.items():
            signatures[net] = mask if value else 0
        for net, key, transform in self.free:
            base = vector(seed, key, width)
            signatures[net] = transform(base, mask) if transform else base
        gates = self.gates
        for number in self.order:
            for output, function, arguments in gates[number][1]:
                values = [signatures[argument] if argument is not None else None for argument in arguments]
                signatures[output] = None if None in values else function(mask, *values)
        return signatures

    def depths(self):
        levels = [0] * len(self.names)
        for number in self.order:
            for output, _, arguments in self.gates[number][1]:
                levels[output] = 1 + max((levels[argument] for argument in arguments if argument is not None),
                                         default=0)
        return levels

    def observe(self, key, signatures, mask, overlay=None):
        function, arguments = self.observations[key]
        if overlay:
            values = [overlay.get(argument, signatures[argument]) for argument in arguments]
        else:
            values = [signatures[argument] for argument in arguments]
        if None in values:
            return None
        return function(mask, *values) if function else values[0]

    def observe_all(self, signatures, mask):
        return {key: self.observe(key, signatures, mask) for key in self.observations}

    def resimulate(self, signatures, mask, gates, overlay):
        for gate in gates:
            for output, function, arguments in self.gates[gate][1]:
                values = [overlay[argument] if argument in overlay else signatures[argument]
                          for argument in arguments]
                overlay[output] = None if None in values else function(mask, *values)
        return overlay

    def held_fanout(self):
        reached = set()
        for net in self.holds:
            if self.driver.get(net, ('',))[0] == 'port':
                reached.add(net)
                reached |= self.fanout(net)[0]
        return reached


def vector(seed, key, width):
    # Weight half of the vectors towards 0 or 1, because uniform vectors rarely make two counters equal
    sparse, dense = weights(seed, width)
    source = random.Random(f"{seed}/{key}")
    first, second, third = (source.getrandbits(width) for _ in range(3))
    uniform = ((1 << width) - 1) & ~(sparse | dense)
    return (first & uniform) | (first & second & third & sparse) | ((first | second | third) & dense)


WEIGHTS = {}


def weights(seed, width):
    if (seed, width) not in WEIGHTS:
        source = random.Random(f"{seed}/weights")
        half, quarter = source.getrandbits(width), source.getrandbits(width)
        WEIGHTS[(seed, width)] = (half & quarter, half & ~quarter)
    return WEIGHTS[(seed, width)]


def compare(old_values, new_values):
    return sorted(key for key in old_values.keys() & new_values.keys() if old_values[key] != new_values[key])


def key_sets(old, new):
    only_old = sorted(old.observations.keys() - new.observations.keys())
    only_new = sorted(new.observations.keys() - old.observations.keys())
    return only_old, only_new


# Rectification search

def care(old, signatures, mask, net, targets):
    nets, gates, observed = old.fanout(net)
    allowed = {}
    for value in (0, mask):
        overlay = old.resimulate(signatures, mask, gates, {net: value})
        agree = mask
        for key in observed:
            result = old.observe(key, signatures, mask, overlay)
            target = targets.get(key)
            if result is None or target is None:
                return None
            agree &= ~(result ^ target)
        allowed[value] = agree & mask
    if allowed[0] | allowed[mask] != mask:
        return None
    return {'fanout': nets, 'observed': observed, 'must_zero': mask & ~allowed[mask], 'must_one': mask & ~allowed[0]}


class Realization:
    def __init__(self, old, new, new_signatures, mask, excluded, by_signature, inverter):
        self.old = old
        self.new = new
        self.new_signatures = new_signatures
        self.mask = mask
        self.excluded = excluded
        self.by_signature = by_signature
        self.inverter = inverter
        self.memo = {}
        self.copies = {}
        self.cells = []
        self.nets = []
        self.reused = []

    def pick(self, candidates):
        usable = [net for net in candidates if net not in self.excluded]
        if not usable:
            return None

        # Prefer a net not driven by a hold cell, so that the new logic sees no added delay
        def preference(net):
            driver = self.old.driver.get(net)
            hold = driver[0] == 'cell' and driver[1].startswith('hold')
            return (hold, net in self.old.outputs.values(), self.old.names[net])
        return min(usable, key=preference)

    def new_net(self):
        name = f"#net{len(self.nets)}"
        self.nets.append(name)
        return name

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        new = self.new
        driver = new.driver.get(net)
        if driver is None:
            raise Failure(f"new netlist: net {new.names[net]} is undriven")
        if driver[0] == 'port':
            if self.old.driver.get(self.old.index.get(driver[1])) != driver:
                raise Failure(f"input port {driver[1]} is missing in the old netlist")
            result = driver[1]
            self.memo[net] = result
            return result
        signature = self.new_signatures[net]
        if driver[0] == 'const':
            result = self.tie(driver[1])
            self.memo[net] = result
            return result

        # Take the net from the old netlist when a signature matches
        if signature not in (0, self.mask):
            found = self.pick(self.by_signature.get(signature, ()))
            if found is not None:
                self.note_reuse(net, found, signature)
                result = self.old.names[found]
                self.memo[net] = result
                return result
            found = self.pick(self.by_signature.get(self.mask ^ signature, ()))
            if found is not None:
                self.note_reuse(net, found, signature)
                result = self.new_net()
                self.cells.append({'master': self.inverter, 'pins': {'A': self.old.names[found], 'Y': result},
                                   'source': f"complement of old net {self.old.names[found]}"})
                self.memo[net] = result
                return result
        if driver[0] != 'cell' or driver[1] not in new.gate_of_cell:
            raise Failure(f"new net {new.names[net]} (from {driver}) has no counterpart in the old netlist")

        # Copy the driving gate of the new netlist
        name, bit = driver[1], driver[2]
        cell = new.netlist.cells[name]
        record = self.copies.get(name)
        if record is None:
            master = self.new.library[cell.master]
            record = {'master': cell.master, 'pins': {}, 'source': f"copy of new cell {name}"}
            self.copies[name] = record
            for pin in master.inputs():
                if pin in cell.pins:
                    record['pins'][pin] = self.resolve(new.index[cell.pins[pin]])
            self.cells.append(record)
        if bit not in record['pins']:
            record['pins'][bit] = self.new_net()
        result = record['pins'][bit]
        self.memo[net] = result
        return result

    def invert(self, net):
        result = self.new_net()
        self.cells.append({'master': self.inverter, 'pins': {'A': net, 'Y': result},
                           'source': 'complement of the new net'})
        return result

    def tie(self, value):
        masters = sorted(name for name, master in self.old.library.items()
                         if master.kind == 'logic' and not master.inputs() and len(master.functions) == 1
                         and next(iter(master.functions.values()))[0](1) == value)
        if not masters:
            raise Failure(f"no tie cell for constant {value}")
        result = self.new_net()
        output = next(iter(self.old.library[masters[0]].functions))
        self.cells.append({'master': masters[0], 'pins': {output: result}, 'source': f"constant {value}"})
        return result

    def note_reuse(self, new_net, old_net, signature):
        ones = bin(signature).count('1')
        spread = min(ones, self.mask.bit_length() - ones)
        self.reused.append((self.new.names[new_net], self.old.names[old_net], spread))


# Patch records

def number_records(realization, moves, prefix):
    # List disconnects ahead of every connect, because a moved pin must leave its old net first
    names = {}
    for position, name in enumerate(realization.nets, 1):
        names[name] = f"{prefix}_net_{position}"
    cells = []
    for position, record in enumerate(realization.cells, 1):
        cells.append((f"{prefix}_cell_{position}", record))
    records = [('cell', name, record['master']) for name, record in cells]
    records += [('net', names[name]) for name in realization.nets]
    records += [('disconnect', cell, bit) for cell, bit, _ in moves]
    for name, record in cells:
        for pin, net in record['pins'].items():
            records.append(('connect', name, pin, names.get(net, net)))
    records += [('connect', cell, bit, names.get(root, root)) for cell, bit, root in moves]
    return records, cells, names


def apply_records(netlist, library, records):
    cells = dict(netlist.cells)
    created = set()
    for record in records:
        kind = record[0]
        if kind == 'cell':
            name, master = record[1], record[2]
            if name in cells or master not in library:
                raise Failure(f"patch: cannot create {name} of {master}")
            cells[name] = Cell(master, {}, list(library[master].pin_order))
        elif kind == 'net':
            created.add(record[1])
        elif kind in ('connect', 'disconnect'):
            name, pin = record[1], record[2]
            if name not in cells:
                raise Failure(f"patch: {kind} on unknown instance {name}")
            if pin not in library[cells[name].master].directions:
                raise Failure(f"patch: {name} has no pin {pin}")
            cell = cells[name] = cells[name].copy()
            if kind == 'disconnect':
                if pin not in cell.pins:
                    raise Failure(f"patch: disconnect of an unconnected pin {name}/{pin}")
                del cell.pins[pin]
            else:
                if pin in cell.pins:
                    raise Failure(f"patch: connect of {name}/{pin}, which is still on {cell.pins[pin]}")
                cell.pins[pin] = record[3]
        elif kind == 'remove':
            if record[1] not in cells:
                raise Failure(f"patch: remove of unknown instance {record[1]}")
            del cells[record[1]]
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(netlist.__dict__)
    patched.cells = cells
    patched.path = f"{netlist.path} with the patch"
    return patched, created


def dead_cells(netlist, library, lost):
    loads = Counter()
    drivers = {}
    for name, cell in netlist.cells.items():
        master = library[cell.master]
        for bit, net in cell.pins.items():
            if master.directions[bit] == 'output':
                drivers[net] = name
            else:
                loads[net] += 1
    ports = {bit for port in netlist.ports if netlist.directions[port] == 'output' for bit in netlist.port_bits(port)}
    removed = []
    gone = set()
    work = list(lost)
    while work:
        net = work.pop()
        if loads[net] > 0 or net in ports:
            continue
        name = drivers.get(net)
        if name is None or name in gone:
            continue
        cell = netlist.cells[name]
        master = library[cell.master]
        if master.kind != 'logic':
            continue
        outputs = [net for bit, net in cell.pins.items() if master.directions[bit] == 'output']
        if any(loads[output] > 0 or output in ports for output in outputs):
            continue
        gone.add(name)
        removed.append(name)
        for bit, input_net in cell.pins.items():
            if master.directions[bit] == 'input':
                loads[input_net] -= 1
                work.append(input_net)
    return removed


def write_records(path, records, comments):
    with open(path, 'w') as handle:
        for comment in comments:
            handle.write(f"# {comment}\n")
        for record in records:
            handle.write('\t'.join(record) + '\n')


def read_records(path):
    records = []
    fields = {'cell': 3, 'net': 2, 'connect': 4, 'disconnect': 3, 'remove': 2}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            record = tuple(line.split('\t'))
            if record[0] not in fields or len(record) != fields[record[0]]:
                raise Failure(f"{path}:{number}: unparsed patch line '{line}'")
            records.append(record)
    return records


def damage(records, path, library, inverter):
    records = list(records)
    created = {record[1] for record in records if record[0] == 'cell'}
    masters = {record[1]: record[2] for record in records if record[0] == 'cell'}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith('#')]
    applied = []
    for line in lines:
        if len(line) != 3 or not line[2].isdigit() or int(line[2]) < 1:
            raise Failure(f"{path}: unparsed damage line '{' '.join(line)}'")
        action, selector, count = line

        # Select the connect record the damage applies to
        def selected(record):
            if record[0] != 'connect':
                return False
            if selector == 'load':
                return record[1] not in created
            if selector == 'input':
                return record[1] in created and library[masters[record[1]]].directions[record[2]] == 'input'
            raise Failure(f"{path}: unknown selector {selector}")
        positions = [position for position, record in enumerate(records) if selected(record)]
        if int(count) > len(positions):
            raise Failure(f"{path}: the patch has only {len(positions)} {selector} connections")
        position = positions[int(count) - 1]
        record = records[position]
        if action == 'drop':
            del records[position]
        elif action == 'invert':
            cell, net = f"damage_cell_{len(applied) + 1}", f"damage_net_{len(applied) + 1}"
            records[position] = record[:3] + (net,)
            records.insert(0, ('net', net))
            records.insert(0, ('cell', cell, inverter))
            records.insert(position + 2, ('connect', cell, 'Y', net))
            records.insert(position + 2, ('connect', cell, 'A', record[3]))
        else:
            raise Failure(f"{path}: unknown damage {action}")
        applied.append(f"{action} {' '.join(record[1:])}")
    return records, applied


# Verilog writer in the old netlist's format

def verilog_name(name, netlist=None):
    if SIMPLE_NAME.match(name) or name in CONSTANTS:
        return name
    match = BIT_NAME.match(name)
    if netlist is not None and match and match.group(1) in netlist.vectors:
        return f"{verilog_name(match.group(1))}[{match.group(2)}]"
    return f"\\{name} "


def write_verilog(path, original, patched, library, created):
    text = original.text
    lines = []
    position = 0
    last_declaration = max(number for number, statement in enumerate(original.statements)
                           if statement[0] in ('declaration', 'header'))
    changed = {name for name, cell in patched.cells.items() if original.cells.get(name) is not cell}
    for number, (kind, start, end, name) in enumerate(original.statements):
        gap = text[position:start]
        position = end
        if kind == 'end':
            for cell_name in sorted(patched.cells.keys() - original.cells.keys(), key=natural):
                lines.append('\n ' + instance_text(cell_name, patched.cells[cell_name], library, patched))
            lines.append(gap + text[start:end])
            continue
        if kind == 'instance' and name not in patched.cells:
            continue
        if kind == 'instance' and name in changed:
            lines.append(gap + instance_text(name, patched.cells[name], library, patched))
        else:
            lines.append(gap + text[start:end])
        if number == last_declaration:
            lines.extend(f"\n wire {net};" for net in sorted(created, key=natural))
    lines.append(text[position:])
    with open(path, 'w') as handle:
        handle.write(''.join(lines))


def instance_text(name, cell, library, netlist):
    master = library[cell.master]
    connections = []
    for pin in cell.sequence:
        bits = master.pin_bits(pin)
        nets = [cell.pins.get(bit) for bit in bits]
        if all(net is None for net in nets):
            continue
        if pin in master.buses:
            if None in nets:
                raise Failure(f"bus pin {name}/{pin} is partly connected")
            value = '{' + ',\n    '.join(verilog_name(net, netlist) for net in nets) + '}'
        else:
            value = verilog_name(nets[0], netlist)
        connections.append(f".{pin}({value})")
    return f"{cell.master} {verilog_name(name)} (" + ',\n    '.join(connections) + ");"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


# Main flow

def main():
    parser = argparse.ArgumentParser(description='Compute a functional ECO patch of a routed netlist.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--damage')
    parser.add_argument('--width', type=int, default=32768)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--check-seed', type=int, default=2)
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--cones', action='store_true', help='rebuild every changed cone, without a single point')
    parser.add_argument('--correction', help='a net of the new netlist that one gate may join to an old net')
    parser.add_argument('--or-gate', default='OR2x2_ASAP7_75t_R')
    parser.add_argument('--and-gate', default='AND2x2_ASAP7_75t_R')
    parser.add_argument('--prefix', default='eco', help='start of the names of the new cells and nets')
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    report = []
    try:
        verdict = run(arguments, report)
    except Failure as failure:
        verdict = f"FAIL {failure}"
    except Exception as error:
        traceback.print_exc()
        verdict = f"FAIL internal error {type(error).__name__}: {error}"
    report.append(f"Run time: {time.time() - START:.1f} s")
    report.append(f"Verdict: {verdict}")
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print(verdict, flush=True)
    return 0 if verdict.startswith('PASS') else 1


def run(arguments, report):
    width = arguments.width
    mask = (1 << width) - 1
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition('=')
        if value not in ('0', '1'):
            raise Failure(f"--hold {hold}: the value must be 0 or 1")
        holds[name] = int(value)

    # Read the libraries and both netlists
    progress(f"reading {len(arguments.liberty)} liberty files")
    library = read_liberty(arguments.liberty)
    kinds = Counter(master.kind for master in library.values())
    progress(f"{len(library)} cells: " + ', '.join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if arguments.inverter not in library or library[arguments.inverter].kind != 'logic':
        raise Failure(f"inverter {arguments.inverter} is not in the libraries")
    netlists = {}
    for role, path in (('old', arguments.old), ('new', arguments.new)):
        progress(f"reading the {role} netlist {path}")
        netlist = Netlist(path)
        netlist.bind(library)
        netlists[role] = netlist
        progress(f"{role} netlist: {len(netlist.cells)} instances, {len(netlist.ports)} ports")
    for name in holds:
        if not any(name in netlist.directions and netlist.directions[name] == 'input'
                   for netlist in netlists.values()):
            raise Failure(f"held port {name} is not an input of either netlist")

    # Build both circuits and check their structure
    old = Circuit(netlists['old'], library, holds)
    new = Circuit(netlists['new'], library, holds)
    for circuit, role in ((old, 'old'), (new, 'new')):
        circuit.check()
        progress(f"{role}: {len(circuit.gates)} gates, {len(circuit.registers)} registers, "
                 f"{len(circuit.free)} free inputs, {len(circuit.observations)} observation points")
    only_old = sorted(old.registers - new.registers)
    only_new = sorted(new.registers - old.registers)
    if only_old or only_new:
        raise Failure(f"registers in one netlist only: {len(only_old)} old ({' '.join(only_old[:5])}), "
                      f"{len(only_new)} new ({' '.join(only_new[:5])})")
    keys_old, keys_new = key_sets(old, new)
    if keys_old or keys_new:
        raise Failure(f"observation points in one netlist only: {len(keys_old)} old ({' '.join(keys_old[:5])}), "
                      f"{len(keys_new)} new ({' '.join(keys_new[:5])})")

    # Simulate both netlists and find the changed points
    progress(f"simulating {width} vectors, seed {arguments.seed}")
    old_signatures = old.simulate(arguments.seed, width)
    new_signatures = new.simulate(arguments.seed, width)
    old_values = old.observe_all(old_signatures, mask)
    new_values = new.observe_all(new_signatures, mask)
    changed = compare(old_values, new_values)
    registers = [key[5:] for key in changed if key.startswith('next:')]
    others = [key for key in changed if not key.startswith('next:')]
    progress(f"{len(changed)} changed observation points, {len(registers)} of them registers")
    report.append(f"Changed registers: {len(registers)}")
    report.extend(f"    {name}" for name in sorted(registers, key=natural))
    report.append(f"Other changed observation points: {len(others)}")
    report.extend(f"    {key}" for key in others)
    if not changed:
        raise Failure('the netlists do not differ at any observation point')

    # Collect candidates common to the fan-in of every changed point
    old_common = None
    new_common = None
    for key in changed:
        old_cone = old.fanin(old.observations[key][1])
        new_cone = new.fanin(new.observations[key][1])
        old_common = old_cone if old_common is None else old_common & old_cone
        new_common = new_cone if new_common is None else new_common & new_cone
    held = old.held_fanout()
    outputs = set(old.outputs.values())
    candidates = sorted((net for net in old_common
                         if old.driver.get(net, ('',))[0] in ('cell', 'port') and net not in outputs
                         and net not in held and net not in old.clock_nets and net not in old.scan_nets),
                        key=lambda net: old.names[net])
    progress(f"{len(old_common)} old and {len(new_common)} new nets feed every changed point, "
             f"{len(candidates)} old candidates")

    # Index the old nets that new logic may take by signature
    # Clock nets and nets fed by held ports are left out, because they match only in functional mode.
    by_signature = defaultdict(list)
    for net, signature in enumerate(old_signatures):
        if signature is None or net in held or net in old.clock_nets:
            continue
        if old.driver.get(net, ('',))[0] in ('cell', 'port'):
            by_signature[signature].append(net)

    # Join the kept net of the new netlist to an old net by one gate, where that repairs every changed point.
    # The old logic then stays whole, and the patch adds one gate to its late path instead of a copy of the new
    # logic behind it.
    best = None
    feasible = 0
    tried = 0
    joined = []
    if arguments.correction:
        for master in (arguments.or_gate, arguments.and_gate):
            if master not in library or library[master].kind != 'logic':
                raise Failure(f"gate {master} is not in the libraries")
        term = new.index.get(arguments.correction)
        if term is None or new_signatures[term] is None:
            raise Failure(f"--correction: net {arguments.correction} is not a logic net of the new netlist")
        term_signature = new_signatures[term]
        levels = old.depths()
        for point in candidates:
            result = care(old, old_signatures, mask, point, new_values)
            if result is None:
                continue
            base = old_signatures[point]
            moved = sum(1 for load in old.loads[point] if load[0] is not None)
            for kind, inverted in (('or', False), ('or', True), ('and', False), ('and', True)):
                term_value = mask ^ term_signature if inverted else term_signature
                value = base | term_value if kind == 'or' else base & term_value
                if value & result['must_zero'] or ~value & result['must_one'] & mask:
                    continue
                tried += 1
                realization = Realization(old, new, new_signatures, mask, result['fanout'], by_signature,
                                          arguments.inverter)
                try:
                    root = realization.resolve(term)
                except Failure:
                    continue
                if inverted:
                    root = realization.invert(root)
                output = realization.new_net()
                master = arguments.or_gate if kind == 'or' else arguments.and_gate
                realization.cells.append({'master': master, 'pins': {'A': old.names[point], 'B': root, 'Y': output},
                                          'source': f"{kind} of old net {old.names[point]} and the kept net"})
                joined.append((old.names[point], kind, inverted, len(realization.cells), moved, levels[point]))

                # Take the deepest old net, since the kept term runs beside the old logic and must come before it
                cost = (-levels[point], len(realization.cells), moved, old.names[point])
                if best is None or cost < best[0]:
                    best = (cost, point, term, realization, output, result, inverted)
        progress(f"{len(joined)} ways to join {arguments.correction} to an old net by one gate")
        if best is None:
            raise Failure(f"--correction: no old net takes {arguments.correction} by one gate")

    # Try every candidate pair and keep the cheapest
    new_order = sorted(new_common, key=lambda net: new.names[net])
    for point in candidates if not (arguments.cones or arguments.correction) else ():
        result = care(old, old_signatures, mask, point, new_values)
        if result is None:
            continue
        feasible += 1
        moved = sum(1 for load in old.loads[point] if load[0] is not None)
        for replacement in new_order:
            signature = new_signatures[replacement]
            if signature is None:
                continue

            # Take the new net itself or, through one more inverter, its complement
            for inverted in (False, True):
                value = mask ^ signature if inverted else signature
                if value & result['must_zero'] or ~value & result['must_one'] & mask:
                    continue
                tried += 1
                realization = Realization(old, new, new_signatures, mask, result['fanout'], by_signature,
                                          arguments.inverter)
                try:
                    root = realization.resolve(replacement)
                except Failure:
                    continue
                if inverted:
                    root = realization.invert(root)
                cost = (len(realization.cells), moved, old.names[point], new.names[replacement])
                if best is None or cost < best[0]:
                    best = (cost, point, replacement, realization, root, result, inverted)
    progress(f"{feasible} old nets can rectify alone, {tried} pairs realized")
    report.append('')
    if best is not None:
        _, point, replacement, realization, root, result, inverted = best
        driver = old.driver[point]
        driver_text = f"{driver[1]}/{driver[2]} ({old.netlist.cells[driver[1]].master})" if driver[0] == 'cell' \
            else f"port {driver[1]}"
        moves = [(cell, bit, root) for cell, bit in sorted(old.loads[point]) if cell is not None]
        lost = set() if arguments.correction else {old.names[point]}
        polarity = 'the complement of ' if inverted else ''
        title = f"rectification point {old.names[point]}, {polarity}new net {new.names[replacement]}"
        progress(f"rectification point {old.names[point]} from {driver_text}, {polarity}new net "
                 f"{new.names[replacement]}, {len(realization.cells)} new cells")
        report.append(f"Rectification point: old net {old.names[point]}, driven by {driver_text}")
        report.append(f"    {len(result['observed'])} observation points in its fan-out, {len(candidates)} "
                      f"candidates searched, {feasible} feasible alone")
        report.append(f"New net: {polarity}{new.names[replacement]}")
        if joined:
            report.append(f"    joined to the old net by one gate; every way found (old net, gate, term inverted, "
                          f"cells, moved pins, gate levels from the registers):")
            report.extend(f"    {name} {kind} {inverted} {cells} {moved} {level}"
                          for name, kind, inverted, cells, moved, level in joined)
    else:

        # Rebuild the cone of every changed point and move only its own pin
        reason = 'asked for by --cones' if arguments.cones else 'no single rectification point was found'
        progress(f"rebuilding the cone of each changed point, {reason}")
        realization = Realization(old, new, new_signatures, mask, set(), by_signature, arguments.inverter)
        moves = []
        lost = set()
        for key in changed:
            if key.startswith('next:'):
                cell, bit = key[5:], 'D'
            elif key.startswith('in:'):
                cell, bit = key[3:].rsplit('/', 1)
            else:
                raise Failure(f"the cone of {key} cannot be rebuilt by moving a pin")
            target = new.netlist.cells[cell].pins.get(bit)
            if target is None or bit not in old.netlist.cells[cell].pins:
                raise Failure(f"pin {cell}/{bit} is unconnected in one netlist")
            moves.append((cell, bit, realization.resolve(new.index[target])))
            lost.add(old.netlist.cells[cell].pins[bit])
        title = f"cones of {len(changed)} changed points rebuilt"
        report.append(f"Rectification point: none, the cone of each of the {len(changed)} changed points is rebuilt "
                      f"({reason})")

    # Number the records and find the gates left without loads
    records, cells, numbered = number_records(realization, moves, arguments.prefix)
    patched, created = apply_records(netlists['old'], library, records)
    removed = dead_cells(patched, library, lost)
    records += [('remove', name) for name in removed]
    report.append('New net cone:')
    for name, record in cells:
        pins = ' '.join(f"{pin}={numbered.get(net, net)}" for pin, net in record['pins'].items())
        report.append(f"    {name} {record['master']}, {record['source']}: {pins}")
    report.append('Old nets taken by signature (new net, old net, fewer of ones or zeros):')
    report.extend(f"    {new_name} = {old_name} ({spread})" for new_name, old_name, spread in realization.reused)
    report.append('')
    added = Counter(record['master'] for _, record in cells)
    report.append(f"Cells added: {len(cells)}")
    report.extend(f"    {count} {master}" for master, count in sorted(added.items()))
    report.append(f"Cells removed: {len(removed)}")
    report.extend(f"    {name} {netlists['old'].cells[name].master}" for name in removed)
    report.append(f"Pins moved: {len(moves)}")
    report.extend(f"    {cell}/{bit} to {numbered.get(root, root)}" for cell, bit, root in moves)

    # Apply damage when asked, write the patch and read it back
    comments = [f"functional patch of {arguments.old} towards {arguments.new}", title]
    if arguments.damage:
        records, applied = damage(records, arguments.damage, library, arguments.inverter)
        comments.append(f"damaged by {arguments.damage}: {'; '.join(applied)}")
        report.append(f"Damage applied from {arguments.damage}: {'; '.join(applied)}")
        progress(f"damage applied: {'; '.join(applied)}")
    write_records(arguments.patch, records, comments)
    progress(f"wrote {len(records)} records to {arguments.patch}")
    records = read_records(arguments.patch)

    # List the nets whose pins change
    touched = set()
    for record in records:
        if record[0] == 'connect':
            touched.add(record[3])
        elif record[0] == 'disconnect':
            touched.add(netlists['old'].cells[record[1]].pins[record[2]])
        elif record[0] == 'remove' and record[1] in netlists['old'].cells:
            touched.update(netlists['old'].cells[record[1]].pins.values())
    report.append(f"Nets whose pins change: {len(touched)}")
    report.extend(f"    {net}" for net in sorted(touched, key=natural))

    # Check the patched netlist against the new one with both seeds
    progress('applying the patch to the old netlist')
    patched, created = apply_records(netlists['old'], library, records)
    write_verilog(arguments.netlist, netlists['old'], patched, library, created)
    progress(f"wrote the patched netlist {arguments.netlist}")
    checked = Circuit(patched, library, holds)
    checked.check()
    keys_old, keys_new = key_sets(checked, new)
    if keys_old or keys_new:
        raise Failure(f"patched netlist: observation points in one netlist only: {(keys_old + keys_new)[:5]}")
    verdicts = []
    for seed in (arguments.seed, arguments.check_seed):
        progress(f"self-check with seed {seed}")
        patched_values = checked.observe_all(checked.simulate(seed, width), mask)
        reference = new.observe_all(new.simulate(seed, width), mask)
        mismatches = compare(patched_values, reference)
        verdicts.append((seed, mismatches))
        report.append(f"Self-check, seed {seed}: {len(mismatches)} of {len(reference)} observation points differ"
                      + (f", e.g. {' '.join(mismatches[:5])}" if mismatches else ''))
    failed = [f"seed {seed}: {len(mismatches)} points differ" for seed, mismatches in verdicts if mismatches]
    if failed:
        raise Failure('self-check ' + ', '.join(failed))
    return (f"PASS patch of {len(cells)} cells, {len(moves)} moved pins, {len(removed)} removed cells, "
            f"equal at all {len(new.observations)} observation points with seeds {arguments.seed} and "
            f"{arguments.check_seed}")


if __name__ == '__main__':
    sys.exit(main())
