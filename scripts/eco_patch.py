#!/usr/bin/env python3
# Functional patch of a metal-only ECO, from the patched synthesis and the routed netlist

import argparse
import gzip
import os
import random
import re
import subprocess
from collections import defaultdict


def normal(name):
    return name.replace('\\', '')


def register_name(inst):
    # synthesis appends the register's kind after a '$', which a reset change alters
    return inst.split('$')[0]


# Liberty: pins, directions, functions and flip-flops

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.ff = None
        self.sequential = False
        self.area = 0.0

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(?:"([^"]*)"|([^;]*?))\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    types = {}
    stack = []
    cell = None
    pin = None
    with opener(path, 'rt') as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == 'type':
                    types[name] = {}
                elif kind == 'cell':
                    cell = Cell(name)
                    cells[name] = cell
                elif kind in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = {'kind': kind, 'name': name}
                elif kind == 'ff' and cell is not None:
                    states = [state.strip() for state in name.split(',')]
                    cell.ff = {'state': states[0], 'state_bar': states[1]}
                elif kind in ('latch', 'statetable') and cell is not None:
                    cell.sequential = True
                if line.count('}') == 0:
                    continue
            elif '{' in line:
                stack.append(('?', ''))
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key = attribute.group(1)
                value = attribute.group(2) if attribute.group(2) is not None else attribute.group(3)
                kind, name = stack[-1]
                if kind == 'type' and key in ('bit_from', 'bit_to'):
                    types[name][key] = int(value)
                elif kind == 'cell' and key == 'area' and cell is not None:
                    cell.area = float(value)
                elif kind == 'cell' and key == 'clock_gating_integrated_cell' and cell is not None:
                    cell.sequential = True
                elif kind in ('pin', 'bus') and pin is not None and len(stack) == 3:
                    pin[key] = value
                elif kind == 'ff' and cell is not None and cell.ff is not None:
                    cell.ff[key] = value
            for _ in range(line.count('}')):
                if not stack:
                    break
                kind, name = stack.pop()
                if kind in ('pin', 'bus') and pin is not None and len(stack) == 2:
                    bits = [pin['name']]
                    if pin['kind'] == 'bus':
                        bus_type = types.get(pin.get('bus_type', ''), {})
                        low = min(bus_type.get('bit_from', 0), bus_type.get('bit_to', 0))
                        high = max(bus_type.get('bit_from', 0), bus_type.get('bit_to', 0))
                        bits = ['%s[%d]' % (pin['name'], index) for index in range(low, high + 1)]
                    for bit in bits:
                        cell.pins[bit] = pin.get('direction', 'input')
                        if pin.get('clock') == 'true':
                            cell.clocks.add(bit)
                        if 'function' in pin:
                            cell.functions[bit] = pin['function']
                    pin = None
                elif kind == 'cell':
                    cell = None


# Boolean functions of Liberty, evaluated on words of bits

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01])")


def translate_function(text, leaf, negate, false, true):
    # a Liberty function, fully parenthesized, with leaves and negation given
    tokens = TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ('+', '|'):
            take()
            terms.append(xor_term())
        return '(' + ' | '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def xor_term():
        terms = [and_term()]
        while peek() == '^':
            take()
            terms.append(and_term())
        return '(' + ' ^ '.join(terms) + ')' if len(terms) > 1 else terms[0]

    def and_term():
        factors = [unary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            factors.append(unary())
        return '(' + ' & '.join(factors) + ')' if len(factors) > 1 else factors[0]

    def unary():
        if peek() == '!':
            take()
            return negate(unary())
        value = primary()
        while peek() == "'":
            take()
            value = negate(value)
        return value

    def primary():
        token = take()
        if token == '(':
            value = expression()
            if take() != ')':
                raise ValueError('unbalanced function: ' + text)
            return value
        if token == '0':
            return false
        if token == '1':
            return true
        return leaf(token)

    result = expression()
    if position[0] != len(tokens):
        raise ValueError('unparsed function: ' + text)
    return result


def compile_function(text):
    source = translate_function(text, lambda name: 'v[%r]' % name, lambda value: '(M ^ ' + value + ')', '0', 'M')
    return eval('lambda v, M: ' + source)


def function_inputs(text):
    return sorted({token for token in TOKEN.findall(text) if re.match(r'[A-Za-z_]', token)})


# Netlists

class Netlist:
    def __init__(self, name):
        self.name = name
        self.insts = {}
        self.ports = {}
        self.port_nets = {}
        self.places = {}

    def connect(self, inst, pin, net):
        self.insts[inst][1][pin] = net


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|/\*.*?\*/|//[^\n]*",
                           re.S)


def read_verilog(path, library):
    with open(path) as handle:
        tokens = [token for token in VERILOG_TOKEN.findall(handle.read()) if not token.startswith('/')]
    netlist = Netlist(path)
    ranges = {}
    position = 0

    def expand(start):
        # one net expression: a name, a bit, a constant or a concatenation, as bits MSB first
        index = start
        token = tokens[index]
        if token == '{':
            bits = []
            index += 1
            while tokens[index] != '}':
                part, index = expand(index)
                bits.extend(part)
                if tokens[index] == ',':
                    index += 1
            return bits, index + 1
        if "'" in token:
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            return ['<const%d>' % ((number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
        name = normal(token)
        if index + 1 < len(tokens) and tokens[index + 1] == '[':
            return ['%s[%s]' % (name, tokens[index + 2])], index + 4
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)], index + 1
        return [name], index + 1

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            bus = None
            if tokens[position] == '[':
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = normal(tokens[position])
                    if bus:
                        ranges[name] = bus
                    if token != 'wire':
                        if bus:
                            high, low = bus
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                bit_name = '%s[%d]' % (name, bit)
                                netlist.ports[bit_name] = token
                                netlist.port_nets[bit_name] = bit_name
                        else:
                            netlist.ports[name] = token
                            netlist.port_nets[name] = name
                position += 1
            position += 1
        elif token == 'assign':
            left, position = expand(position + 1)
            right, position = expand(position + 1)
            for target, source in zip(left, right):
                inst = '<assign>' + target
                netlist.insts[inst] = ('<buffer>', {'A': source, 'Y': target})
            position += 1
        elif token == 'endmodule':
            position += 1
        else:
            cell_name = token
            inst = normal(tokens[position + 1])
            position += 3
            connections = {}
            cell = library.get(cell_name)
            while tokens[position] != ')':
                if tokens[position] == '.':
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ')':
                        position += 1
                        continue
                    bits, position = expand(position)
                    position += 1
                    if len(bits) == 1 and (cell is None or pin in cell.pins):
                        connections[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            connections['%s[%d]' % (pin, len(bits) - 1 - offset)] = bit
                else:
                    position += 1
            position += 2
            netlist.insts[inst] = (cell_name, connections)
    return netlist


def read_def(path):
    netlist = Netlist(path)
    section = None
    statement = []
    skipping = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('COMPONENTS '):
                    section = 'components'
                elif stripped.startswith('PINS '):
                    section = 'pins'
                elif stripped.startswith('NETS '):
                    section = 'nets'
                elif stripped.startswith('UNITS DISTANCE MICRONS'):
                    netlist.dbu = int(stripped.split()[3])
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section == 'components':
                match = component.match(line)
                if match:
                    inst = normal(match.group(1))
                    netlist.insts[inst] = (match.group(2), {})
                    netlist.places[inst] = (int(match.group(3)), int(match.group(4)), match.group(5))
                elif stripped.startswith('-'):
                    fields = stripped.split()
                    netlist.insts[normal(fields[1])] = (fields[2], {})
                continue
            if stripped.startswith('- '):
                statement = [stripped]
                skipping = False
            elif not skipping:
                statement.append(stripped)
            if ' + ' in stripped or stripped.startswith('+'):
                skipping = True
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            head = text.split(' + ')[0].rstrip(' ;')
            fields = head.split()
            if section == 'pins':
                name = normal(fields[1])
                net = re.search(r'\+ NET (\S+)', text)
                direction = re.search(r'\+ DIRECTION (\S+)', text)
                use = re.search(r'\+ USE (\S+)', text)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                netlist.ports[name] = direction.group(1).lower() if direction else 'input'
                netlist.port_nets[name] = normal(net.group(1)) if net else name
            elif section == 'nets':
                net = normal(fields[1])
                for inst, pin in connection.findall(head):
                    if inst == 'PIN':
                        continue
                    inst = normal(inst)
                    if inst in netlist.insts:
                        netlist.insts[inst][1][normal(pin)] = net
            statement = []
    return netlist


def rename_spares(netlist, path):
    # A spare flop that an earlier ECO bound to a register takes the register's
    # name, so that registers still match by name; the map gives the spare back.
    spare_names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise RuntimeError('%s: cannot read %r' % (path, line))
            register = register_name(fields[0].strip('{}'))
            spare = normal(fields[1])
            if spare not in netlist.insts:
                raise RuntimeError('%s: %s is not in the base' % (path, spare))
            name = '%s$%s' % (register, spare)
            netlist.insts[name] = netlist.insts.pop(spare)
            if spare in netlist.places:
                netlist.places[name] = netlist.places.pop(spare)
            spare_names[name] = spare
    return spare_names


# Simulation on words of random bits

class Design:
    def __init__(self, netlist, library, constants):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.macros = {}
        self.gates = {}
        self.sources = {}
        self.unknown = set()
        for inst, (cell_name, connections) in netlist.insts.items():
            if cell_name == '<buffer>':
                self.gates[inst] = ('<buffer>', {'Y': lambda v, M: v['A']}, ['A'])
                self.driver[connections['Y']] = (inst, 'Y')
                self.loads[connections['A']].append((inst, 'A'))
                continue
            cell = library.get(cell_name)
            if cell is None:
                if connections:
                    self.unknown.add(cell_name)
                continue
            if not cell.pins or not any(direction in ('input', 'output') for direction in cell.pins.values()):
                continue
            for pin, net in connections.items():
                direction = cell.pins.get(pin)
                if direction == 'output':
                    self.driver[net] = (inst, pin)
                elif direction == 'input':
                    self.loads[net].append((inst, pin))
            if cell.ff:
                self.flops[inst] = cell
            elif cell.functions and not cell.sequential and \
                    all(pin in cell.functions for pin in cell.outputs()):
                functions = {pin: compile_cached(cell.functions[pin]) for pin in cell.outputs()}
                self.gates[inst] = (cell_name, functions, cell.inputs())
            else:
                self.macros[inst] = cell
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[netlist.port_nets[port]] = ('<port>', port)
        self.port_of_net = {netlist.port_nets[port]: port
                            for port, direction in netlist.ports.items() if direction == 'output'}
        self.order = self.levelize()
        self.position = {inst: index for index, inst in enumerate(self.order)}

    def levelize(self):
        pending = {}
        ready = []
        for inst, (cell_name, functions, inputs) in self.gates.items():
            connections = self.netlist.insts[inst][1]
            count = 0
            for pin in inputs:
                net = connections.get(pin)
                source = self.driver.get(net)
                if source and source[0] in self.gates:
                    count += 1
            pending[inst] = count
            if count == 0:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            for pin in self.gates[inst][1]:
                net = self.netlist.insts[inst][1].get(pin)
                for load, load_pin in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(self.gates):
            loop = [inst for inst, count in pending.items() if count > 0][:5]
            raise RuntimeError('%s: combinational loop through %s' % (self.netlist.name, ', '.join(loop)))
        return order

    def flop_inverts(self, cell):
        values = {pin: 0 for pin in cell.inputs()}
        values['D'] = 1
        return compile_cached(cell.ff['next_state'])(values, 1) == 0

    def source_values(self, random_word, mask):
        values = {'<const0>': 0, '<const1>': mask}
        for port, direction in self.netlist.ports.items():
            if direction == 'input':
                net = self.netlist.port_nets[port]
                values[net] = self.constants[port] & mask if port in self.constants else random_word('port:' + port)
        for inst, cell in self.flops.items():
            connections = self.netlist.insts[inst][1]
            stored = random_word('reg:' + register_name(inst))
            state = (mask ^ stored) if self.flop_inverts(cell) else stored
            variables = {cell.ff['state']: state, cell.ff['state_bar']: mask ^ state}
            for pin in cell.outputs():
                if pin in connections:
                    values[connections[pin]] = compile_cached(cell.functions[pin])(variables, mask)
        for inst, cell in self.macros.items():
            connections = self.netlist.insts[inst][1]
            for pin in cell.outputs():
                if pin in connections:
                    values[connections[pin]] = random_word('out:%s/%s' % (inst, pin))
        return values

    def simulate(self, random_word, mask):
        values = self.source_values(random_word, mask)
        for inst in self.order:
            self.evaluate(inst, values, values, mask)
        return values

    def evaluate(self, inst, values, into, mask, forced=None):
        cell_name, functions, inputs = self.gates[inst]
        connections = self.netlist.insts[inst][1]
        pins = {}
        for pin in inputs:
            if forced and (inst, pin) in forced:
                pins[pin] = forced[(inst, pin)]
            else:
                pins[pin] = values.get(connections.get(pin), 0)
        for pin, function in functions.items():
            net = connections.get(pin)
            if net is not None:
                into[net] = function(pins, mask)

    def endpoints(self):
        # next state of each register, outputs, and macro inputs other than clocks
        points = {}
        for inst, cell in self.flops.items():
            points['reg:' + register_name(inst)] = ('reg', inst)
            for kind in ('clear', 'preset'):
                if kind in cell.ff:
                    points['%s:%s' % (kind, register_name(inst))] = (kind, inst)
        for port, direction in self.netlist.ports.items():
            if direction == 'output':
                points['port:' + port] = ('port', port)
        for inst, cell in self.macros.items():
            if cell.ff is None:
                for pin in cell.inputs():
                    if pin not in cell.clocks and pin in self.netlist.insts[inst][1]:
                        points['pin:%s/%s' % (inst, pin)] = ('pin', inst, pin)
        return points

    def endpoint_nets(self, point):
        if point[0] == 'port':
            return [self.netlist.port_nets[point[1]]]
        connections = self.netlist.insts[point[1]][1]
        if point[0] == 'pin':
            return [connections[point[2]]]
        cell = self.flops[point[1]]
        expression = cell.ff['next_state'] if point[0] == 'reg' else cell.ff[point[0]]
        return [connections[pin] for pin in function_inputs(expression) if pin in connections]

    def endpoint_value(self, point, values, mask, forced=None):
        if point[0] == 'port':
            return values.get(self.netlist.port_nets[point[1]], 0)
        connections = self.netlist.insts[point[1]][1]
        if point[0] == 'pin':
            if forced and (point[1], point[2]) in forced:
                return forced[(point[1], point[2])]
            return values.get(connections[point[2]], 0)
        cell = self.flops[point[1]]
        pins = {}
        for pin in cell.inputs():
            if forced and (point[1], pin) in forced:
                pins[pin] = forced[(point[1], pin)]
            else:
                pins[pin] = values.get(connections.get(pin), 0)
        if point[0] == 'reg':
            value = compile_cached(cell.ff['next_state'])(pins, mask)
            return (mask ^ value) if self.flop_inverts(cell) else value
        return compile_cached(cell.ff[point[0]])(pins, mask)

    def fanin_cone(self, nets):
        gates = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source and source[0] in self.gates:
                inst = source[0]
                gates.add(inst)
                connections = self.netlist.insts[inst][1]
                stack.extend(connections[pin] for pin in self.gates[inst][2] if pin in connections)
        return gates, seen

    def fanout(self, insts):
        gates = set()
        ends = set()
        stack = list(insts)
        while stack:
            inst = stack.pop()
            if inst in self.gates:
                if inst in gates:
                    continue
                gates.add(inst)
                for pin in self.gates[inst][1]:
                    net = self.netlist.insts[inst][1].get(pin)
                    for load, load_pin in self.loads.get(net, []):
                        stack.append(load)
                    if net in self.port_of_net:
                        ends.add('port:' + self.port_of_net[net])
            else:
                ends.add(inst)
        return gates, ends


COMPILED = {}

# the command that proves two small modules equal: GOLDEN CANDIDATE TOP WAVES
PROVER = []


def compile_cached(text):
    if text not in COMPILED:
        COMPILED[text] = compile_function(text)
    return COMPILED[text]


def random_words(seed, width, block=128):
    # Each block of bits draws every source with its own bias (1/16 to 15/16),
    # so that wide AND and OR conditions, such as a full counter, are met often.
    mask = (1 << width) - 1
    blocks = width // block
    block_masks = [((1 << block) - 1) << (index * block) for index in range(blocks)]

    def word(key):
        generator = random.Random(seed + key)
        levels = [0, 0, 0, 0, 0]
        for index in range(blocks):
            level = 2 if index < blocks // 4 else generator.randrange(5)
            levels[level] |= block_masks[index]
        value = 0
        for level, level_mask in enumerate(levels):
            if not level_mask:
                continue
            count = (4, 2, 1, 2, 4)[level]
            bits = generator.getrandbits(width)
            for _ in range(count - 1):
                if level < 2:
                    bits &= generator.getrandbits(width)
                else:
                    bits |= generator.getrandbits(width)
            value |= bits & level_mask
        return value
    return word, mask


def load_library(paths):
    library = {}
    for path in paths:
        read_liberty(path, library)
    return library


# Search for rectification points

class Search:
    def __init__(self, patched, base, width, seed, ignored_ports):
        self.patched = patched
        self.base = base
        self.random_word, self.mask = random_words(seed, width)
        self.ignored_ports = ignored_ports
        self.forced = {}
        self.examples = []
        self.patched_points = patched.endpoints()
        self.base_points = base.endpoints()
        self.inst_points = defaultdict(list)
        for key, point in self.base_points.items():
            if point[0] != 'port' and not self.ignored(key):
                self.inst_points[point[1]].append(key)
        self.refresh()

    def word(self, key):
        # the lowest bits replay the counterexamples of failed proofs
        value = self.random_word(key)
        for index, example in enumerate(self.examples):
            if key in example:
                value = (value & ~(1 << index)) | (example[key] << index)
        return value

    def refresh(self):
        self.patched_values = self.patched.simulate(self.word, self.mask)
        self.targets = {key: self.patched.endpoint_value(point, self.patched_values, self.mask)
                        for key, point in self.patched_points.items() if not self.ignored(key)}
        self.resimulate_all()

    def ignored(self, key):
        return key.startswith('port:') and any(matches(key[5:], pattern) for pattern in self.ignored_ports)

    def resimulate_all(self):
        values = self.base.source_values(self.word, self.mask)
        for inst in self.base.order:
            self.base.evaluate(inst, values, values, self.mask, self.forced)
        self.values = values
        self.index = defaultdict(list)
        for net, value in values.items():
            if net in self.base.driver or net.startswith('<const'):
                self.index[value].append(net)

    def point_value(self, key, values, forced):
        return self.base.endpoint_value(self.base_points[key], values, self.mask, forced)

    def changed(self):
        changed = []
        for key in self.base_points:
            if key in self.targets and self.point_value(key, self.values, self.forced) != self.targets[key]:
                changed.append(key)
        return sorted(changed)

    def trial(self, loads, value):
        # endpoint values with the given load pins driven by value
        forced = dict(self.forced)
        for load in loads:
            forced[load] = value
        gates, ends = self.base.fanout({inst for inst, pin in loads})
        local = dict(self.values)
        for inst in sorted(gates, key=self.base.position.get):
            self.base.evaluate(inst, local, local, self.mask, forced)
        keys = set()
        for end in ends:
            if end.startswith('port:'):
                if not self.ignored(end):
                    keys.add(end)
            else:
                keys.update(self.inst_points.get(end, []))
        return {key: self.point_value(key, local, forced) for key in keys}, gates

    def requirement(self, loads):
        # on and off sets that a new driver of the loads must meet, or None
        low, gates = self.trial(loads, 0)
        high, _ = self.trial(loads, self.mask)
        ok_low = self.mask
        ok_high = self.mask
        for key in low:
            if key not in self.targets:
                continue
            ok_low &= ~(low[key] ^ self.targets[key])
            ok_high &= ~(high[key] ^ self.targets[key])
        if (ok_low | ok_high) & self.mask != self.mask:
            return None
        forbidden = set()
        for inst in gates:
            forbidden.update(self.base.netlist.insts[inst][1].get(pin) for pin in self.base.gates[inst][1])
        return self.mask & ~ok_low, self.mask & ~ok_high, set(low), forbidden


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace('\\*', '.*'), name) is not None


# Implementations of a required function from the routed netlist and the patched cones

class Builder:
    def __init__(self, search, new_outputs, timing):
        self.search = search
        self.patched = search.patched
        self.base = search.base
        self.mask = search.mask
        self.new_outputs = new_outputs
        self.extra = {}
        self.reference = None
        self.used_gates = set()
        self.timing = timing
        self.patch_arrival = {}
        self.refresh()

    def refresh(self):
        self.patched_index = defaultdict(list)
        for net, value in self.search.patched_values.items():
            if net in self.patched.driver:
                self.patched_index[value].append(net)

    def base_net(self, value, forbidden):
        # of equal nets, the one whose driver is nearest the loads being served
        best = None
        for net in self.search.index.get(value, []):
            if net in forbidden:
                continue
            distance = self.distance(net)
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1] if best else None

    def distance(self, net):
        if self.reference is None:
            return 0
        source = self.base.driver.get(net)
        place = self.base.netlist.places.get(source[0]) if source else None
        if place is None:
            return float('inf') if not net.startswith('<const') else 0
        return abs(place[0] - self.reference[0]) + abs(place[1] - self.reference[1])

    def cut(self, net, forbidden, late=None):
        # What stands for a net of the patched synthesis: a routed net, its
        # complement or a patch net. A routed net that arrives after 'late'
        # is passed over, so that the cone is built from earlier signals.
        value = self.search.patched_values.get(net, 0)
        if net in self.new_outputs:
            return ('flop', self.new_outputs[net])
        for name, extra_value in self.extra.items():
            if extra_value == value:
                return ('patch', name)
        for stand_in in (('net', self.base_net(value, forbidden)), ('inverse', self.base_net(self.mask ^ value, forbidden))):
            if stand_in[1] is not None and (late is None or self.arrival(stand_in) <= late):
                return stand_in
        return None

    # Estimated arrival of a signal of the patch (ps, as the routed top's
    # timing reports it): routed nets as timed, one level of spare gate per
    # two inputs of a cell.
    def arrival(self, stand_in, cuts=None, memo=None):
        kind, name = stand_in[:2]
        level = self.timing['level']
        if kind == 'net':
            if name.startswith('<const'):
                return float('-inf')
            return self.timing['arrival'].get(name, self.timing['late'])
        if kind == 'inverse':
            return self.arrival(('net', name)) + level
        if kind == 'flop':
            return self.timing['flop']
        if kind == 'patch':
            return self.patch_arrival.get(name, self.timing['late'])
        if kind == 'sop':
            inputs = max([self.arrival(divisor) for divisor in stand_in[1]] or [float('-inf')])
            widest = max([len(cube) for cube in stand_in[2]] or [1])
            return inputs + level * (depth(widest) + depth(len(stand_in[2])) + 1)
        return self.cone_arrival(stand_in[1], stand_in[3], {})

    def cone_arrival(self, net, cuts, memo):
        if net in memo:
            return memo[net]
        if net in cuts:
            result = self.arrival(cuts[net])
        else:
            inst = self.patched.driver[net][0]
            inputs = self.patched.gates[inst][2]
            connections = self.patched.netlist.insts[inst][1]
            result = max([self.cone_arrival(connections[pin], cuts, memo) for pin in inputs] or [float('-inf')]) \
                + self.timing['level'] * (1 + len(inputs) // 4)
        memo[net] = result
        return result

    def cone(self, net, forbidden, limit=200, late=None):
        gates = []
        cuts = {}
        seen = set()
        stack = [net]
        root = True
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stand_in = None if root else self.cut(current, forbidden, late)
            root = False
            if stand_in is not None:
                cuts[current] = stand_in
                continue
            source = self.patched.driver.get(current)
            if source is None or source[0] not in self.patched.gates:
                if source is not None and source[0] != '<port>' and current in self.new_outputs:
                    cuts[current] = ('flop', self.new_outputs[current])
                    continue
                return None
            inst = source[0]
            gates.append(inst)
            if len(gates) > limit:
                return None
            connections = self.patched.netlist.insts[inst][1]
            stack.extend(connections[pin] for pin in self.patched.gates[inst][2])
        return gates, cuts

    def options(self, on, off, forbidden, required=float('inf')):
        # Cheapest ways to drive a function that is 1 on 'on' and 0 on 'off'.
        # One that arrives later than required is kept, at a penalty.
        found = self.untimed_options(on, off, forbidden, required)
        return sorted(((cost + self.penalty(option, required), option) for cost, option in found),
                      key=lambda entry: entry[0])

    def penalty(self, option, required):
        return 0 if self.arrival(option) + self.timing['margin'] <= required else 1000

    def untimed_options(self, on, off, forbidden, required):
        found = []
        full = (on | off) == self.mask
        if full:
            for name, extra_value in self.extra.items():
                if extra_value == on:
                    found.append((0, ('patch', name)))
            net = self.base_net(on, forbidden)
            if net is not None:
                found.append((0, ('net', net)))
            net = self.base_net(self.mask ^ on, forbidden)
            if net is not None:
                found.append((1, ('inverse', net)))
            candidates = self.patched_index.get(on, [])
        else:
            for value, nets in self.search.index.items():
                if (value & off) == 0 and (~value & on & self.mask) == 0:
                    usable = [net for net in nets if net not in forbidden]
                    if usable:
                        found.append((0, ('net', usable[0])))
                        break
            candidates = [net for value, nets in self.patched_index.items()
                          if (value & off) == 0 and (~value & on & self.mask) == 0 for net in nets[:1]]
        for net in candidates[:20]:
            # the cone cut as early as its timing needs, or else its earliest form
            late = None
            earliest = None
            for step in range(12):
                result = self.cone(net, forbidden, late=late)
                if result is None:
                    break
                gates, cuts = result
                option = ('cone', net, gates, cuts)
                fresh = [gate for gate in gates if gate not in self.used_gates]
                cost = sum(self.gate_cost(gate) for gate in fresh) \
                    + 0.5 * sum(1 for kind, _ in cuts.values() if kind == 'inverse')
                arrival = self.arrival(option)
                if earliest is None or arrival < earliest[0]:
                    earliest = (arrival, cost, option)
                if arrival + self.timing['margin'] <= required:
                    break
                movable = [self.arrival(stand_in) for stand_in in cuts.values() if stand_in[0] in ('net', 'inverse')]
                if not movable:
                    break
                late = max(movable) - 1
            if earliest is not None:
                found.append(earliest[1:])
        return found

    def context(self, keys):
        # new registers that the patched cones read, and the routed nets that they are cut at
        nets = set()
        for key in keys:
            point = self.search.patched_points.get(key)
            if point is not None:
                nets.update(self.patched.endpoint_nets(point))
        gates, cone_nets = self.patched.fanin_cone(nets)
        registers = [('flop', self.new_outputs[net]) for net in sorted(cone_nets) if net in self.new_outputs]
        pool = set()
        for net in nets:
            result = self.cone(net, set(), limit=400)
            if result is not None:
                pool.update(stand_in for stand_in in result[1].values() if stand_in[0] == 'net')
        return registers, sorted(pool)

    def gate_cost(self, gate):
        # two-input gates that a cell of the patched synthesis stands for
        inputs = len(self.patched.gates[gate][2])
        return {0: 0, 1: 0.5}.get(inputs, inputs - 1)

    def stand_value(self, stand_in):
        kind, name = stand_in
        if kind == 'net':
            return self.search.values.get(name, 0)
        if kind == 'inverse':
            return self.mask ^ self.search.values.get(name, 0)
        if kind == 'patch':
            return self.extra[name]
        net = [net for net, register in self.new_outputs.items() if register == name][0]
        return self.search.patched_values[net]

    def table(self, values, on, off):
        cells = [self.mask]
        for index, value in enumerate(values):
            cells = [cell & (self.mask ^ value) for cell in cells] + [cell & value for cell in cells]
        lower = 0
        upper = (1 << len(cells)) - 1
        for minterm, cell in enumerate(cells):
            if cell & on:
                if cell & off:
                    return None
                lower |= 1 << minterm
            elif cell & off:
                upper &= ~(1 << minterm)
        return lower, upper

    def conflicts(self, values, on, off):
        cells = [self.mask]
        for value in values:
            cells = [cell & (self.mask ^ value) for cell in cells] + [cell & value for cell in cells]
        return sum(1 for cell in cells if cell & on and cell & off)

    def resub(self, on, off, forbidden, base, pool, extra=4):
        # The function over a few divisors: the old net, then nets of the pool
        # taken one at a time, each the one that leaves the fewest conflicts.
        def usable(stand_in):
            return stand_in[0] in ('flop', 'patch') or stand_in[1] not in forbidden
        base = [stand_in for stand_in in base if usable(stand_in)]
        pool = [stand_in for stand_in in pool if stand_in not in base and usable(stand_in)]
        chosen = list(base)
        values = [self.stand_value(stand_in) for stand_in in chosen]
        pool_values = {stand_in: self.stand_value(stand_in) for stand_in in pool}
        tables = self.table(values, on, off)
        best = None
        while True:
            if tables is not None:
                cubes = isop(tables[0], tables[1], len(chosen))
                literals = sum(len(cube) for cube in cubes)
                if best is None or literals < best[0]:
                    best = (literals, list(chosen), cubes)
                break
            if len(chosen) - len(base) >= extra or not pool:
                break
            ranked = sorted(pool, key=lambda stand_in: self.conflicts(values + [pool_values[stand_in]], on, off))
            # of those that leave no conflict, the one with the shortest cover
            finished = None
            for stand_in in ranked[:8]:
                trial = self.table(values + [pool_values[stand_in]], on, off)
                if trial is not None:
                    cubes = isop(trial[0], trial[1], len(chosen) + 1)
                    literals = sum(len(cube) for cube in cubes)
                    if finished is None or literals < finished[0]:
                        finished = (literals, stand_in, trial)
            if finished is not None:
                chosen.append(finished[1])
                tables = finished[2]
                continue
            chosen.append(ranked[0])
            values.append(pool_values[ranked[0]])
            pool.remove(ranked[0])
            tables = None
        if best is None:
            return None
        literals, chosen, cubes = best
        used = sorted({index for cube in cubes for index, _ in cube})
        renumber = {index: position for position, index in enumerate(used)}
        cubes = [tuple((renumber[index], polarity) for index, polarity in cube) for cube in cubes]
        divisors = [chosen[index] for index in used]
        if len(cubes) == 1 and len(cubes[0]) == 1:
            index, polarity = cubes[0][0]
            if polarity:
                return 0, divisors[0]
            if divisors[0][0] == 'net':
                return 1, ('inverse', divisors[0][1])
        cost = 0.75 * max(1, literals - 1)
        return cost, ('sop', divisors, cubes)


def clusters(base, keys, points):
    # endpoints that share gates of the routed netlist go together
    parent = {key: key for key in keys}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key
    owner = {}
    cones = {}
    for key in keys:
        gates, nets = base.fanin_cone(base.endpoint_nets(points[key]))
        cones[key] = (gates, nets)
        for inst in gates:
            if inst in owner:
                parent[root(key)] = root(owner[inst])
            else:
                owner[inst] = key
    groups = defaultdict(list)
    for key in keys:
        groups[root(key)].append(key)
    return list(groups.values()), cones


def candidate_points(base, group, points, cones):
    # a net of the group's cone with its loads inside the cone, and each such load alone
    gates = set()
    nets = set()
    ends = set()
    for key in group:
        gates |= cones[key][0]
        nets |= cones[key][1]
        if points[key][0] != 'port':
            ends.add(points[key][1])
    found = []
    for net in sorted(nets):
        if net.startswith('<const'):
            continue
        loads = tuple(sorted(load for load in base.loads.get(net, [])
                             if load[0] in gates or load[0] in ends))
        if not loads:
            continue
        found.append((net, loads))
        if len(loads) > 1:
            found.extend((net, (load,)) for load in loads)
    return found


def centroid(base, insts):
    places = [base.netlist.places[inst] for inst in insts if inst in base.netlist.places]
    if not places:
        return None
    return (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))


def option_value(search, builder, option):
    kind = option[0]
    if kind == 'net':
        return search.values.get(option[1], 0)
    if kind == 'inverse':
        return search.mask ^ search.values.get(option[1], 0)
    if kind == 'patch':
        return builder.extra[option[1]]
    if kind == 'flop':
        return builder.stand_value(option)
    if kind == 'sop':
        values = [builder.stand_value(stand_in) for stand_in in option[1]]
        result = 0
        for cube in option[2]:
            term = search.mask
            for index, polarity in cube:
                term &= values[index] if polarity else search.mask ^ values[index]
            result |= term
        return result
    return search.patched_values[option[1]]


def derive(search, builder, log, folder):
    fixes = []
    changed = search.changed()
    log('changed registers and outputs: %d' % len(changed))
    for key in changed:
        log('  ' + key)
    groups, cones = clusters(search.base, changed, search.base_points)
    for group in groups:
        log('cone of %d endpoints, %d gates: %s' % (
            len(group), len(set().union(*(cones[key][0] for key in group))), ' '.join(sorted(group))))
    contexts = [builder.context(group) for group in groups]
    read = set()
    proved = set()
    while changed:
        best = None
        for group, (registers, pool) in zip(groups, contexts):
            live = [key for key in group if key in changed]
            if not live:
                continue
            for net, loads in candidate_points(search.base, live, search.base_points, cones):
                requirement = search.requirement(loads)
                if requirement is None:
                    continue
                on, off, keys, forbidden = requirement
                # a fix must not change a net that an earlier fix reads
                if forbidden & read:
                    continue
                fixed = [key for key in changed if key in keys]
                if not fixed:
                    continue
                builder.reference = centroid(search.base, [inst for inst, pin in loads])
                required = min(builder.timing['required'].get(load, float('inf')) for load in loads)
                options = builder.options(on, off, forbidden, required)
                resub = builder.resub(on, off, forbidden, [('net', net)],
                                      registers + pool + [('patch', name) for name in builder.extra])
                if resub is not None:
                    options.append((resub[0] + builder.penalty(resub[1], required), resub[1]))
                    options.sort(key=lambda option: option[0])
                if not options:
                    continue
                cost, option = options[0]
                score = (cost / len(fixed), -len(fixed), len(loads))
                if best is None or score < best[0]:
                    best = (score, net, loads, option, fixed, cost)
        if best is None:
            raise RuntimeError('no rectification point found for: ' + ' '.join(changed))
        score, net, loads, option, fixed, cost = best
        name = None
        if option[0] in ('inverse', 'cone', 'sop'):
            name = 'eco_fix%d' % len(fixes)
        fix = {'net': net, 'loads': loads, 'option': option, 'fixed': fixed, 'cost': cost, 'name': name}
        keys = search.requirement(loads)[2] | proved
        example = Miter(search, builder, fixes + [fix]).prove(
            sorted(key for key in keys if key in search.targets), search.base_points, folder)
        if example is not None:
            # a case that the random words missed: replay it and search again
            if len(search.examples) >= 64:
                raise RuntimeError('the proofs keep failing: ' + describe(option))
            search.examples.append(example)
            log('proof of %s on %s failed; counterexample %d added' % (describe(option), net, len(search.examples)))
            replay(search, builder, fixes)
            changed = search.changed()
            continue
        value = option_value(search, builder, option)
        if value in (0, search.mask):
            option = ('net', '<const1>' if value else '<const0>')
            fix['option'] = option
            fix['name'] = name = None
        if name:
            builder.extra[name] = value
            builder.patch_arrival[name] = builder.arrival(option)
        if option[0] == 'cone':
            builder.used_gates.update(option[2])
        fixes.append(fix)
        read |= leaves(option, fixes)
        proved |= keys
        for load in loads:
            search.forced[load] = value
        search.resimulate_all()
        changed = search.changed()
        log('fix %d: %d loads of %s, %s, cost %.1f, arrival %.0f ps, fixes %s' % (
            len(fixes) - 1, len(loads), net, describe(option), cost, builder.arrival(option), ' '.join(fixed)))
    return fixes


def leaves(option, fixes):
    kind = option[0]
    if kind in ('net', 'inverse'):
        return {option[1]}
    if kind == 'sop':
        return set().union(*(leaves(stand_in, fixes) for stand_in in option[1]))
    if kind == 'cone':
        return set().union(*(leaves(stand_in, fixes) for stand_in in option[3].values()))
    if kind == 'patch':
        return set().union(*(leaves(fix['option'], fixes) for fix in fixes if fix['name'] == option[1]))
    return set()


def replay(search, builder, fixes):
    search.forced = {}
    search.refresh()
    builder.refresh()
    builder.extra = {}
    for fix in fixes:
        value = option_value(search, builder, fix['option'])
        if fix['name']:
            builder.extra[fix['name']] = value
        for load in fix['loads']:
            search.forced[load] = value
        search.resimulate_all()


def describe(option):
    if option[0] == 'cone':
        return 'cone of %d gates from %s over %d cuts' % (len(option[2]), option[1], len(option[3]))
    if option[0] == 'sop':
        names = ['%s %s' % stand_in for stand_in in option[1]]
        return 'function of %d cubes over %s' % (len(option[2]), ', '.join(names))
    return '%s %s' % option[:2]


# Two-level covers of small truth tables (Minato-Morreale), with don't cares

def depth(count):
    # levels of two-input gates that combine count signals
    levels = 0
    while (1 << levels) < count:
        levels += 1
    return levels


def variable_table(index, count):
    table = 0
    for minterm in range(1 << count):
        if (minterm >> index) & 1:
            table |= 1 << minterm
    return table


def isop(lower, upper, count):
    full = (1 << (1 << count)) - 1
    tables = [variable_table(index, count) for index in range(count)]

    def cover(lower, upper, top):
        if lower == 0:
            return [], 0
        if upper == full:
            return [()], full
        index = top - 1
        while index >= 0:
            table = tables[index]
            shift = 1 << index
            if ((lower & table) >> shift) != (lower & ~table & full) or \
                    ((upper & table) >> shift) != (upper & ~table & full):
                break
            index -= 1
        table = tables[index]
        shift = 1 << index

        def low(function):
            part = function & ~table & full
            return part | (part << shift)

        def high(function):
            part = function & table
            return part | (part >> shift)
        lower0, lower1, upper0, upper1 = low(lower), high(lower), low(upper), high(upper)
        cubes0, function0 = cover(lower0 & ~upper1 & full, upper0, index)
        cubes1, function1 = cover(lower1 & ~upper0 & full, upper1, index)
        rest = (lower0 & ~function0 & full) | (lower1 & ~function1 & full)
        cubes2, function2 = cover(rest, upper0 & upper1, index)
        cubes = [cube + ((index, 0),) for cube in cubes0] + [cube + ((index, 1),) for cube in cubes1] + cubes2
        function = (function0 & ~table & full) | (function1 & table) | function2
        return cubes, function
    return cover(lower, upper, count)[0]


# Proofs by SAT of a miter between the patched cones and the routed cones with the fixes

class Writer:
    # Verilog of small combinational logic, one wire an expression
    def __init__(self):
        self.lines = []
        self.memo = {}
        self.count = 0

    def wire(self, expression):
        self.count += 1
        name = 'w%d' % self.count
        self.lines.append('  wire %s = %s;' % (name, expression))
        return name

    def function(self, text, pins):
        return self.wire(translate_function(text, lambda name: pins[name], lambda value: '~' + value,
                                            "1'b0", "1'b1"))

    def cover(self, values, cubes):
        terms = []
        for cube in cubes:
            literals = [values[index] if polarity else '~' + values[index] for index, polarity in cube]
            terms.append('(' + ' & '.join(literals or ["1'b1"]) + ')')
        return self.wire(' | '.join(terms) or "1'b0")


class Miter(Writer):
    def __init__(self, search, builder, fixes):
        super().__init__()
        self.search = search
        self.builder = builder
        self.fixes = {fix['name']: fix for fix in fixes if fix['name']}
        self.forced = {}
        for fix in fixes:
            for load in fix['loads']:
                self.forced[load] = fix['option']
        self.inputs = {}

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = 'i%d' % len(self.inputs)
        return self.inputs[key]

    def net(self, side, net, context=None):
        # side: 'patched' or 'base'; a patched net inside a fix's cone has the fix's cuts as context
        key = (side, net, context)
        if key in self.memo:
            return self.memo[key]
        if context is not None and net in context:
            result = self.stand_in(context[net])
            self.memo[key] = result
            return result
        design = self.search.patched if side == 'patched' else self.search.base
        if net == '<const0>':
            result = "1'b0"
        elif net == '<const1>':
            result = "1'b1"
        else:
            source = design.driver.get(net)
            if source is None:
                result = "1'b0"
            elif source[0] == '<port>':
                port = source[1]
                result = ("1'b%d" % (design.constants[port] & 1)) if port in design.constants \
                    else self.source('port:' + port)
            elif source[0] in design.gates:
                inst = source[0]
                cell_name, functions, inputs = design.gates[inst]
                connections = design.netlist.insts[inst][1]
                pins = {pin: self.pin(side, design, inst, pin, connections.get(pin), context) for pin in inputs}
                if cell_name == '<buffer>':
                    result = pins['A']
                else:
                    text = self.search.base.library[cell_name].functions[source[1]]
                    result = self.function(text, pins)
            elif source[0] in design.flops:
                inst = source[0]
                cell = design.flops[inst]
                stored = self.source('reg:' + register_name(inst))
                state = self.wire('~' + stored) if design.flop_inverts(cell) else stored
                result = self.function(cell.functions[source[1]],
                                       {cell.ff['state']: state, cell.ff['state_bar']: self.wire('~' + state)})
            else:
                result = self.source('out:%s/%s' % source)
        self.memo[key] = result
        return result

    def pin(self, side, design, inst, pin, net, context):
        if side == 'base' and (inst, pin) in self.forced:
            return self.stand_in(self.forced[(inst, pin)])
        return self.net(side, net, context)

    def stand_in(self, option):
        kind = option[0]
        if kind == 'net':
            return self.net('base', option[1])
        if kind == 'inverse':
            return self.wire('~' + self.net('base', option[1]))
        if kind == 'patch':
            return self.stand_in(self.fixes[option[1]]['option'])
        if kind == 'flop':
            return self.wire('~' + self.source('reg:' + option[1]))
        if kind == 'sop':
            return self.cover([self.stand_in(stand_in) for stand_in in option[1]], option[2])
        if kind == 'cone':
            return self.net('patched', option[1], context=FrozenCuts(option[3]))
        raise ValueError(kind)

    def endpoint(self, side, key):
        design = self.search.patched if side == 'patched' else self.search.base
        points = self.search.patched_points if side == 'patched' else self.search.base_points
        point = points[key]
        if point[0] == 'port':
            return self.net(side, design.netlist.port_nets[point[1]])
        inst = point[1]
        connections = design.netlist.insts[inst][1]
        if point[0] == 'pin':
            return self.pin(side, design, inst, point[2], connections[point[2]], None)
        cell = design.flops[inst]
        pins = {pin: self.pin(side, design, inst, pin, connections.get(pin), None) for pin in cell.inputs()}
        text = cell.ff['next_state'] if point[0] == 'reg' else cell.ff[point[0]]
        value = self.function(text, pins)
        if point[0] == 'reg' and design.flop_inverts(cell):
            value = self.wire('~' + value)
        return value

    def prove(self, keys, base_keys, folder, new_registers=()):
        # The patched cones and the routed cones with the fixes, as two
        # modules over the same sources, one output an endpoint. New
        # registers come from the fixes' flop options. Returns None when they
        # are proved equal, or else a counterexample over the sources.
        modules = {}
        for side in ('patched', 'base'):
            self.lines = []
            self.memo = {}
            outputs = []
            for key in keys:
                if side == 'patched':
                    outputs.append(self.endpoint('patched', key))
                elif key in base_keys:
                    outputs.append(self.endpoint('base', key))
                else:
                    outputs.append(self.stand_in(new_registers[key]))
            modules[side] = (self.lines, outputs)
        # the prover takes no path through a link, nor inputs in its own folder
        run = os.path.realpath(os.path.join(folder, 'proof'))
        os.makedirs(os.path.join(run, 'in'), exist_ok=True)
        ports = list(self.inputs.values()) + ['o%d' % index for index in range(len(keys))]
        for side, name in (('patched', 'golden.v'), ('base', 'candidate.v')):
            lines, outputs = modules[side]
            with open(os.path.join(run, 'in', name), 'w') as handle:
                handle.write('module cone(%s);\n' % ', '.join(ports))
                for port in self.inputs.values():
                    handle.write('  input %s;\n' % port)
                for index in range(len(keys)):
                    handle.write('  output o%d;\n' % index)
                handle.write('\n'.join(lines) + '\n')
                for index, wire in enumerate(outputs):
                    handle.write('  assign o%d = %s;\n' % (index, wire))
                handle.write('endmodule\n')
        waves = 'difference.vcd'
        if os.path.exists(os.path.join(run, waves)):
            os.remove(os.path.join(run, waves))
        result = subprocess.run(PROVER + ['in/golden.v', 'in/candidate.v', 'cone', waves],
                                cwd=run, capture_output=True, text=True)
        if result.returncode == 0:
            return None
        if result.returncode != 1 or not os.path.exists(os.path.join(run, waves)):
            raise RuntimeError('the proof did not end in an answer (exit %d):\n%s' % (
                result.returncode, (result.stdout + result.stderr)[-2000:]))
        return self.example(os.path.join(run, waves))

    def example(self, path):
        # the golden side's inputs at the first time of the waves
        names = {port: key for key, port in self.inputs.items()}
        codes = {}
        scope = []
        example = {}
        started = False
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == '$scope':
                    scope.append(fields[2])
                elif fields[0] == '$upscope':
                    scope.pop()
                elif fields[0] == '$var' and scope and scope[0] == 'golden' and fields[4] in names:
                    codes[fields[3]] = names[fields[4]]
                elif fields[0].startswith('#'):
                    if started:
                        break
                    started = True
                elif started and fields[0][0] in '01' and fields[0][1:] in codes:
                    example[codes[fields[0][1:]]] = int(fields[0][0])
        if not example and codes:
            raise RuntimeError('no input values in ' + path)
        return example


class FrozenCuts(dict):
    def __hash__(self):
        return id(self)


def derive_registers(search, builder, fixes, log, folder):
    # the next state of each new register, over routed nets, patch nets and the new registers
    registers = {}
    new_keys = sorted(key for key in search.targets if key.startswith('reg:') and key not in search.base_points)
    for key in new_keys:
        while True:
            on = search.targets[key]
            off = search.mask ^ on
            builder.reference = None
            required = builder.timing['register'].get(key, float('inf'))
            options = builder.options(on, off, set(), required)
            registers_read, pool = builder.context([key])
            resub = builder.resub(on, off, set(), [],
                                  registers_read + pool + [('patch', name) for name in builder.extra])
            if resub is not None:
                options.append((resub[0] + builder.penalty(resub[1], required), resub[1]))
                options.sort(key=lambda option: option[0])
            if not options:
                raise RuntimeError('no implementation of the next state of ' + key)
            cost, option = options[0]
            trial = dict(registers)
            trial[key] = option
            example = Miter(search, builder, fixes).prove([key], search.base_points, folder, trial)
            if example is None:
                break
            search.examples.append(example)
            log('proof of %s for %s failed; counterexample %d added' % (describe(option), key, len(search.examples)))
            replay(search, builder, fixes)
        value = option_value(search, builder, option)
        if value in (0, search.mask):
            option = ('net', '<const1>' if value else '<const0>')
        registers[key] = option
        if option[0] == 'cone':
            builder.used_gates.update(option[2])
        log('register %s: %s, cost %.1f, arrival %.0f ps' % (key[4:], describe(option), cost,
                                                             builder.arrival(option)))
    return registers


# The patch as one module of logic, for mapping onto the spare cells

def identifier(text):
    return re.sub(r'[^A-Za-z0-9_]', '_', text)


class Emitter(Writer):
    def __init__(self, search, fixes, registers):
        super().__init__()
        self.search = search
        self.fixes = {fix['name']: fix for fix in fixes if fix['name']}
        self.registers = registers
        self.inputs = {}

    def leaf(self, stand_in):
        if stand_in not in self.inputs:
            kind, name = stand_in
            self.inputs[stand_in] = ('n_' if kind == 'net' else 'q_') + identifier(name) + '_%d' % len(self.inputs)
        return self.inputs[stand_in]

    def stand_in(self, option):
        kind = option[0]
        if kind in ('net', 'flop'):
            if option[1] == '<const0>':
                return "1'b0"
            if option[1] == '<const1>':
                return "1'b1"
            return self.leaf(option)
        if kind == 'inverse':
            return self.wire('~' + self.stand_in(('net', option[1])))
        if kind == 'patch':
            return option[1]
        if kind == 'sop':
            return self.cover([self.stand_in(stand_in) for stand_in in option[1]], option[2])
        if kind == 'cone':
            return self.patched_net(option[1], option[3])
        raise ValueError(kind)

    def patched_net(self, net, cuts):
        key = (net, id(cuts))
        if key in self.memo:
            return self.memo[key]
        if net in cuts:
            result = self.stand_in(cuts[net])
        else:
            design = self.search.patched
            inst, pin = design.driver[net]
            cell_name, functions, inputs = design.gates[inst]
            connections = design.netlist.insts[inst][1]
            pins = {name: self.patched_net(connections[name], cuts) for name in inputs}
            if cell_name == '<buffer>':
                result = pins['A']
            else:
                result = self.function(design.library[cell_name].functions[pin], pins)
        self.memo[key] = result
        return result

    def write(self, path):
        outputs = []
        for name, fix in self.fixes.items():
            self.lines.append('  assign %s = %s;' % (name, self.stand_in(fix['option'])))
            outputs.append(name)
        for key, option in self.registers.items():
            if option[0] in ('net', 'flop') and option[1] != '<const0>' and option[1] != '<const1>':
                continue
            name = 'd_' + identifier(key[4:])
            self.lines.append('  assign %s = %s;' % (name, self.stand_in(option)))
            outputs.append(name)
        ports = list(self.inputs.values()) + outputs
        with open(path, 'w') as handle:
            handle.write('module eco_patch(%s);\n' % ', '.join(ports))
            for name in self.inputs.values():
                handle.write('  input %s;\n' % name)
            for name in outputs:
                handle.write('  output %s;\n' % name)
            handle.write('\n'.join(self.lines) + '\nendmodule\n')
        return outputs


# Mapped patch into the routed netlist

def read_spare_mix(path):
    # the SPARE_MIX setting of the flow: kind, master and count, repeated
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    match = re.search(r'SPARE_MIX\s*\??=\s*([^\n]*)', text)
    if not match:
        raise RuntimeError('no SPARE_MIX in ' + path)
    fields = match.group(1).split()
    return {fields[index + 1]: int(fields[index + 2]) for index in range(0, len(fields), 3)}


def edit(search, builder, fixes, registers, mapped, net_of_port, flop_master):
    # the routed netlist with the patch gates, new registers and rewired loads
    base = search.base.netlist
    edited = Netlist('edited')
    edited.ports = dict(base.ports)
    edited.port_nets = dict(base.port_nets)
    edited.places = base.places
    for inst, (cell_name, connections) in base.insts.items():
        edited.insts[inst] = (cell_name, dict(connections))
    gates = []
    alias = {}
    for inst, (cell_name, connections) in mapped.insts.items():
        if cell_name == '<buffer>':
            alias[connections['Y']] = connections['A']

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net_of_port.get(net, 'eco_' + identifier(net) if not net.startswith('<const') else net)

    for inst, (cell_name, connections) in sorted(mapped.insts.items()):
        if cell_name == '<buffer>':
            continue
        name = 'eco_gate_' + identifier(inst)
        edited.insts[name] = (cell_name, {pin: resolve(net) for pin, net in connections.items()})
        gates.append(name)
    fix_nets = {fix['name']: resolve(fix['name']) for fix in fixes if fix['name']}
    rewires = []
    for fix in fixes:
        kind, name = fix['option'][:2]
        if fix['name']:
            target = fix_nets[fix['name']]
        elif kind == 'flop':
            target = net_of_port['q_' + name]
        elif kind == 'patch':
            target = fix_nets[name]
        else:
            target = name
        for inst, pin in fix['loads']:
            rewires.append((inst, pin, target))
            edited.insts[inst][1][pin] = target
    flops = []
    for key, option in registers.items():
        register = key[4:]
        patched_inst = search.patched_points[key][1]
        if option[0] in ('net', 'flop'):
            data = option[1] if option[0] == 'net' else net_of_port['q_' + register]
        elif option[0] == 'patch':
            data = fix_nets[option[1]]
        else:
            data = resolve('d_' + identifier(register))
        output = net_of_port['q_' + register]
        edited.insts[patched_inst] = (flop_master, {'D': data, 'QN': output, 'SE': '<const0>', 'SI': '<const0>',
                                                   'CLK': '<clock>'})
        flops.append((register, patched_inst, data, output))
    return edited, gates, rewires, flops


def load_timing(path, search, new_outputs):
    # arrivals and required times of the routed top; without them nothing is timed
    timing = {'arrival': {}, 'required': {}, 'register': {}, 'level': 80.0, 'margin': 40.0,
              'late': float('-inf'), 'flop': float('-inf')}
    if path is None:
        return timing
    timing['late'] = float('inf')
    field = re.compile(r'\{[^}]*\}|\S+')
    with open(path) as handle:
        for line in handle:
            fields = [normal(text.strip('{}')) for text in field.findall(line)]
            if fields[0] == 'arrival':
                timing['arrival'][fields[1]] = float(fields[2])
            elif fields[0] == 'required':
                timing['required'][(fields[1], fields[2])] = float(fields[3])
    base = search.base
    outputs = []
    for inst, cell in base.flops.items():
        net = base.netlist.insts[inst][1].get('QN')
        if net in timing['arrival']:
            outputs.append(timing['arrival'][net])
    outputs.sort()
    timing['flop'] = outputs[len(outputs) // 2] if outputs else float('inf')
    # a new register is due when the routed registers of its clock are, at the median
    for net, register in new_outputs.items():
        key = 'reg:' + register
        names = clock_peers(search, search.patched_points[key][1])
        due = sorted(timing['required'][(inst, 'D')] for inst in base.flops
                     if register_name(inst) in names and (inst, 'D') in timing['required'])
        if due:
            timing['register'][key] = due[len(due) // 2]
    return timing


def clock_peers(search, register_inst):
    patched = search.patched
    clock = patched.netlist.insts[register_inst][1].get('CLK')
    return {register_name(inst) for inst, (cell_name, connections) in patched.netlist.insts.items()
            if inst in patched.flops and connections.get('CLK') == clock}


def clock_leaves(search, register_inst, avoid):
    # routed clock nets of the flops that share the new register's clock in the patched synthesis
    names = clock_peers(search, register_inst)
    leaves = set()
    for inst in search.base.flops:
        if register_name(inst) in names:
            net = search.base.netlist.insts[inst][1].get('CLK')
            if net:
                leaves.add(net)
    allowed = []
    avoided = []
    for net in sorted(leaves):
        loads = [inst for inst, pin in search.base.loads.get(net, [])]
        if any(matches(inst, pattern) for inst in loads for pattern in avoid):
            avoided.append(net)
        else:
            allowed.append(net)
    return allowed, avoided


def write_patch_constraints(path, builder, emitter, fixes, registers, derate):
    # The patch's inputs arrive as the routed top times them and its outputs
    # are due when their loads are, counted from a clock edge at the
    # registers' typical insertion delay.
    timing = builder.timing
    if timing['flop'] == float('-inf'):
        return '-'
    period = 1000.0
    edge = timing['flop'] - 100.0
    lines = ['create_clock -name patch -period %.1f' % period]
    # Cells of the patch sit in spare groups apart from one another, so
    # their wires make them slower than the mapping's estimate.
    if derate != 1.0:
        lines.append('set_timing_derate -late %.2f' % derate)
    for stand_in, port in sorted(emitter.inputs.items(), key=lambda item: item[1]):
        arrival = builder.arrival(stand_in)
        if arrival not in (float('inf'), float('-inf')):
            lines.append('set_input_delay -clock patch %.1f [get_ports %s]' % (max(0.0, arrival - edge), port))
    dues = {}
    for fix in fixes:
        if fix['name']:
            dues[fix['name']] = min(timing['required'].get(load, float('inf')) for load in fix['loads'])
    for key in registers:
        dues['d_' + identifier(key[4:])] = timing['register'].get(key, float('inf'))
    for port, due in sorted(dues.items()):
        if due != float('inf'):
            lines.append('set_output_delay -clock patch %.1f [get_ports %s]' % (
                period + edge - due + timing['margin'], port))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return path


def write_spare_liberty(paths, cells, folder):
    # the spare types alone, each of area 1, so that the smallest area is the fewest spares
    written = []
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        header = []
        kept = []
        current = None
        depth = 0
        found = False
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?([^")]*)"?\s*\)', line)
                if current is None and match:
                    current = []
                    depth = 0
                    keep = match.group(1) in cells
                if current is None:
                    if not found:
                        header.append(line)
                    continue
                found = True
                if depth == 1 and re.match(r'^\s*area\s*:', line):
                    line = re.sub(r'area\s*:\s*[^;\n]*;?', 'area : 1;', line)
                current.append(line)
                depth += line.count('{') - line.count('}')
                if depth == 0:
                    if keep:
                        kept.extend(current)
                    current = None
        if kept:
            name = os.path.join(folder, 'spare_%d.lib' % len(written))
            with open(name, 'w') as handle:
                handle.writelines(header)
                handle.writelines(kept)
                handle.write('}\n')
            written.append(name)
    return written


def main():
    parser = argparse.ArgumentParser(description='Derive a metal-only patch from a patched synthesis.')
    parser.add_argument('--patched', required=True, help='netlist of the patched synthesis')
    parser.add_argument('--base', required=True, help='routed DEF of the release')
    parser.add_argument('--liberty', required=True, nargs='+', help='Liberty files of every cell and macro')
    parser.add_argument('--spare-mix', required=True, help='make file that sets SPARE_MIX')
    parser.add_argument('--map-command', required=True, help='maps IN.v onto the cells named after OUT.v')
    parser.add_argument('--prove-command', required=True,
                        help='proves GOLDEN.v and CANDIDATE.v equal at the outputs of TOP, or writes WAVES')
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=8192)
    parser.add_argument('--seed', default='vborx')
    parser.add_argument('--constant', action='append', default=['scan_en=0'])
    parser.add_argument('--ignore-port', action='append', default=['scan_out*'])
    parser.add_argument('--clock-avoid', action='append', default=[])
    parser.add_argument('--arrivals', help='arrival and required times of the routed top')
    parser.add_argument('--map-derate', type=float, default=1.0,
                        help='late derate of cell delays in the mapping, for the wires between spare groups')
    parser.add_argument('--base-registers',
                        help="registers that an earlier ECO bound to the base's spare flops ({REGISTER} SPARE a line)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    PROVER[:] = args.prove_command.split()
    report = open(os.path.join(args.out, 'derivation.txt'), 'w')

    def log(text):
        print(text)
        report.write(text + '\n')
        report.flush()

    library = load_library([path for text in args.liberty for path in text.split()])
    constants = {}
    for text in args.constant:
        name, value = text.split('=')
        constants[name] = int(value)
    patched = Design(read_verilog(args.patched, library), library, constants)
    base_netlist = read_def(args.base)
    spare_names = {}
    if args.base_registers:
        spare_names = rename_spares(base_netlist, args.base_registers)
        log('base registers on spare flops: %d' % len(spare_names))
    base = Design(base_netlist, library, constants)
    for design in (patched, base):
        if design.unknown:
            raise RuntimeError('%s: cells without a Liberty view: %s' % (design.netlist.name,
                                                                         ' '.join(sorted(design.unknown))))
    log('patched synthesis: %d gates, %d registers; routed netlist: %d gates, %d registers' % (
        len(patched.gates), len(patched.flops), len(base.gates), len(base.flops)))

    search = Search(patched, base, args.width, args.seed, args.ignore_port)
    new_outputs = {}
    for key, point in search.patched_points.items():
        if key.startswith('reg:') and key not in search.base_points:
            inst = point[1]
            new_outputs[patched.netlist.insts[inst][1]['QN']] = register_name(inst)
    log('new registers: %s' % ' '.join(sorted(new_outputs.values())))
    timing = load_timing(args.arrivals, search, new_outputs)
    builder = Builder(search, new_outputs, timing)
    fixes = derive(search, builder, log, args.out)
    registers = derive_registers(search, builder, fixes, log, args.out)

    # one module of logic, mapped onto the spare cells' types alone
    spare_mix = read_spare_mix(args.spare_mix)
    flop_master = [cell for cell in spare_mix if library[cell].ff][0]
    gate_masters = [cell for cell in spare_mix if not library[cell].ff]
    emitter = Emitter(search, fixes, registers)
    outputs = emitter.write(os.path.join(args.out, 'patch_logic.v'))
    mapped = Netlist('empty')
    if outputs:
        spare_libraries = write_spare_liberty([path for text in args.liberty for path in text.split()],
                                              set(gate_masters), args.out)
        constraints = write_patch_constraints(os.path.join(args.out, 'patch.sdc'), builder, emitter,
                                              fixes, registers, args.map_derate)
        command = args.map_command.split() + [os.path.join(args.out, 'patch_logic.v'),
                                              os.path.join(args.out, 'patch.v'), constraints] + spare_libraries
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.out, 'map.log'), 'w') as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise RuntimeError('mapping failed:\n' + (result.stdout + result.stderr)[-2000:])
        mapped = read_verilog(os.path.join(args.out, 'patch.v'), library)
    for inst, (cell_name, connections) in mapped.insts.items():
        if cell_name != '<buffer>' and cell_name not in gate_masters:
            raise RuntimeError('the mapped patch uses %s, which is not a spare type' % cell_name)

    def flop_net(register):
        return 'eco_' + identifier(register) + '_qn'
    net_of_port = {}
    for (kind, name), port in emitter.inputs.items():
        net_of_port[port] = name if kind == 'net' else flop_net(name)
    for fix in fixes:
        if fix['name']:
            net_of_port[fix['name']] = fix['name']
    for key in registers:
        net_of_port['d_' + identifier(key[4:])] = 'eco_' + identifier(key[4:]) + '_d'
        net_of_port['q_' + key[4:]] = flop_net(key[4:])
    edited, gates, rewires, flops = edit(search, builder, fixes, registers, mapped, net_of_port, flop_master)

    # proof of the edited netlist against the patched synthesis
    edited_design = Design(edited, library, constants)
    check = Search(patched, edited_design, args.width, args.seed + '-check', args.ignore_port)
    remaining = check.changed()
    missing = [key for key in check.targets if key not in check.base_points]
    if remaining or missing:
        raise RuntimeError('the edited netlist differs from the patched synthesis at: %s' %
                           ' '.join(remaining + missing))
    touched = {inst for inst, pin, net in rewires} | set(gates) | {inst for _, inst, _, _ in flops}
    fanout_gates, ends = edited_design.fanout(touched)
    keys = set()
    for end in ends:
        if end.startswith('port:'):
            keys.add(end)
        else:
            keys.update(check.inst_points.get(end, []))
    keys = sorted(key for key in keys if key in check.targets)
    example = Miter(check, None, []).prove(keys, check.base_points, args.out)
    if example is not None:
        raise RuntimeError('the edited netlist differs from the patched synthesis; counterexample: %s' % example)
    log('proof: the edited netlist equals the patched synthesis at all %d endpoints that the patch reaches '
        '(random words at every endpoint, a proof of the reached ones)' % len(keys))

    # what the binding takes
    counts = defaultdict(int)
    for name in gates:
        counts[edited.insts[name][0]] += 1
    with open(os.path.join(args.out, 'connections.txt'), 'w') as handle:
        for name in gates:
            cell_name, connections = edited.insts[name]
            handle.write('gate %s %s %s\n' % (name, cell_name, ' '.join(
                '%s=%s' % (pin, net.strip('<>')) for pin, net in sorted(connections.items()))))
        for register, inst, data, output in flops:
            handle.write('flop %s %s %s D=%s QN=%s\n' % (register, inst, flop_master, data.strip('<>'), output))
            allowed, avoided = clock_leaves(search, inst, args.clock_avoid)
            if not allowed:
                raise RuntimeError('no clock leaf of its domain is left for ' + register)
            for leaf in allowed:
                handle.write('leaf %s %s\n' % (register, leaf))
            log('register %s: %d clock leaves of its domain, %d left out (%s)' % (
                register, len(allowed), len(avoided), ' '.join(avoided)))
        for inst, pin, net in rewires:
            handle.write('rewire %s %s %s\n' % (spare_names.get(inst, inst), pin, net.strip('<>')))
    log('patch: %d gates (%s), %d new registers, %d loads rewired' % (
        len(gates), ', '.join('%d %s' % (count, cell) for cell, count in sorted(counts.items())),
        len(flops), len(rewires)))
    report.close()


if __name__ == '__main__':
    main()
