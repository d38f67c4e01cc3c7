#!/usr/bin/python3
import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.next_state = None
        self.state_names = None


BRACES = re.compile(r'[{}]')


def liberty_groups(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return match.end()
    raise ValueError('liberty: unbalanced braces')


def parse_cell(name, body):
    cell = Cell(name)
    cell.gate = 'clock_gating_integrated_cell' in body
    cell.sequential = cell.gate or re.search(r'\b(ff|latch)\s*\(', body) is not None or 'statetable' in body
    state = re.search(r'\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}', body)
    if state:
        cell.state_names = (state.group(1), state.group(2))
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', state.group(3))
        cell.next_state = next_state.group(1) if next_state else None
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        end = liberty_groups(body, match.end() - 1)
        group = body[match.end():end]
        direction = re.search(r'direction\s*:\s*"?(\w+)', group)
        if not direction:
            continue
        pin = match.group(2)
        width = 1
        if match.group(1) == 'bus':
            width = None
        if direction.group(1) == 'input':
            cell.inputs.append((pin, width))
            if re.search(r'\bclock\s*:\s*true', group) or pin in ('CLK', 'clk', 'rclk', 'wclk'):
                cell.clocks.add(pin)
        elif direction.group(1) == 'output':
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
            cell.outputs[pin] = function.group(1) if function else None
    # a macro's outputs have no function: it is a black box like a register
    if not cell.sequential and any(function is None for function in cell.outputs.values()):
        cell.sequential = True
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not (wanted - set(cells)):
            break
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = liberty_groups(text, match.end() - 1)
            cells[name] = parse_cell(name, text[match.end():end])
    return cells


# boolean functions of the kit, compiled to python on integers

def compile_function(expression, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(~%s)' % primary()
        if token == '(':
            inner = disjunction()
            take()
            result = '(%s)' % inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = '(-1)'
        else:
            result = names(token)
        while peek() == "'":
            take()
            result = '(~%s)' % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return '(%s)' % ' ^ '.join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return '(%s)' % ' | '.join(terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError('liberty: cannot read function "%s"' % expression)
    return result


# netlists

class Netlist:
    def __init__(self):
        self.insts = {}
        self.ports = {}
        self.locations = {}
        self.port_locations = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.pin_net = {}

    def index(self, cells):
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                self.pin_net[(name, pin)] = net
                if cell is not None and base_pin(pin) in cell.outputs:
                    if net in self.drivers:
                        raise ValueError('netlist: net %s has two drivers' % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if direction == 'INPUT':
                self.drivers[net] = (None, port)
            else:
                self.sinks[net].append((None, port))


def base_pin(pin):
    return pin.split('[')[0]


def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    statements = []
    current = []
    for token in tokens:
        if token == ';':
            statements.append(current)
            current = []
        else:
            current.append(token)

    def name_of(token):
        return escape(token[1:]) if token.startswith('\\') else token

    def reference(stream, position):
        token = stream[position]
        if token == '{':
            bits = []
            position += 1
            while stream[position] != '}':
                part, position = reference(stream, position)
                bits.extend(part)
                if stream[position] == ',':
                    position += 1
            return bits, position + 1
        if "'" in token:
            size, value = token.split("'")
            radix = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
            number = int(value[1:].replace('_', '').replace('x', '0').replace('z', '0'), radix)
            return ['<const%d>' % ((number >> bit) & 1) for bit in reversed(range(int(size)))], position + 1
        name = name_of(token)
        position += 1
        if position < len(stream) and stream[position] == '[':
            high = int(stream[position + 1])
            if stream[position + 2] == ':':
                low = int(stream[position + 3])
                position += 5
                return ['%s[%d]' % (name, bit) for bit in range(high, low - 1 if low <= high else low + 1, -1 if low <= high else 1)], position
            position += 3
            return ['%s[%d]' % (name, high)], position
        if name in widths:
            high, low = widths[name]
            return ['%s[%d]' % (name, bit) for bit in range(high, low - 1, -1)], position
        return [name], position

    directions = {}
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ('module', 'endmodule'):
            continue
        if head == 'endmodule':
            continue
        if head in ('input', 'output', 'wire', 'inout'):
            position = 1
            width = None
            if statement[position] == '[':
                width = (int(statement[position + 1]), int(statement[position + 3]))
                position += 5
            for token in statement[position:]:
                if token == ',':
                    continue
                name = name_of(token)
                if width is not None:
                    widths[name] = width
                if head in ('input', 'output'):
                    directions[name] = 'INPUT' if head == 'input' else 'OUTPUT'
            continue
        if head == 'assign':
            left, position = reference(statement, 1)
            right, _ = reference(statement, position + 1)
            for target, source in zip(left, right):
                netlist.insts['<assign>%s' % target] = ('<buffer>', {'A': source, 'Y': target})
            continue
        if statement[0].startswith('endmodule'):
            continue
        master = head
        name = name_of(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == '.':
                pin = statement[position + 1]
                position += 3
                if statement[position] == ')':
                    position += 1
                    continue
                bits, position = reference(statement, position)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - offset)] = bit
            else:
                position += 1
        netlist.insts[name] = (master, pins)
    for name, direction in directions.items():
        if name in widths:
            high, low = widths[name]
            for bit in range(high, low - 1, -1):
                netlist.ports['%s[%d]' % (name, bit)] = (direction, '%s[%d]' % (name, bit))
        else:
            netlist.ports[name] = (direction, name)
    return netlist


def def_statements(lines):
    statement = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('END '):
            return
        if not statement and not stripped.startswith('-'):
            continue
        statement.append(stripped)
        if stripped.endswith(';'):
            yield ' '.join(statement)
            statement = []


def read_def(path):
    netlist = Netlist()
    units = 1000.0
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                for statement in def_statements(lines):
                    fields = statement.split()
                    name, master = fields[1], fields[2]
                    netlist.insts[name] = (master, {})
                    placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
                    if placed:
                        netlist.locations[name] = (int(placed.group(2)) / units, int(placed.group(3)) / units,
                                                   placed.group(1), placed.group(4))
            elif line.startswith('PINS'):
                for statement in def_statements(lines):
                    fields = statement.split()
                    name = fields[1]
                    net = re.search(r'\+ NET (\S+)', statement).group(1)
                    direction = re.search(r'\+ DIRECTION (\w+)', statement).group(1)
                    if '+ SPECIAL' in statement or '+ USE POWER' in statement or '+ USE GROUND' in statement:
                        continue
                    netlist.ports[name] = (direction, net)
                    placed = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
                    if placed:
                        netlist.port_locations[name] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            elif line.startswith('NETS'):
                for statement in def_statements(lines):
                    head = statement.split(' + ')[0]
                    fields = head.split()
                    net = fields[1]
                    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head):
                        if inst == 'PIN':
                            continue
                        netlist.insts[inst][1][pin] = net
    return netlist, units


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == 'MACRO':
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == 'SIZE':
                    sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


# simulation

class Simulator:
    def __init__(self, netlist, cells, width, held, directed=None):
        self.directed = directed
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.compiled = {}
        self.order = self.levelize()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            expression = cell.outputs[pin]
            arguments = [name for name, _ in cell.inputs]
            code = compile_function(expression, lambda token: token)
            self.compiled[key] = (eval('lambda %s: %s' % (', '.join(arguments) or '_unused=0', code)), arguments)
        return self.compiled[key]

    def is_source(self, master):
        if master == '<buffer>':
            return False
        cell = self.cells.get(master)
        return cell is None or cell.sequential

    def levelize(self):
        netlist = self.netlist
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for name, (master, pins) in netlist.insts.items():
            if self.is_source(master):
                continue
            cell = self.cells.get(master)
            inputs = [net for pin, net in pins.items()
                      if net is not None and (master == '<buffer>' and pin == 'A' or cell is not None and pin in dict(cell.inputs))]
            pending = 0
            for net in set(inputs):
                driver = netlist.drivers.get(net)
                if driver is not None and driver[0] is not None and not self.is_source(netlist.insts[driver[0]][0]):
                    pending += 1
                    users[driver[0]].append(name)
            waiting[name] = pending
            if pending == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            raise ValueError('simulation: combinational loop through %d cells' % (len(waiting) - len(order)))
        return order

    def random_value(self, seed, key):
        if self.directed is not None:
            return self.directed.get(key, 0)
        generator = random.Random('%s/%s' % (seed, key))
        return generator.getrandbits(self.width)

    def state_function(self, master):
        key = (master, '<state>')
        if key not in self.compiled:
            cell = self.cells[master]
            function = None
            if cell.state_names and cell.next_state:
                arguments = [name for name, _ in cell.inputs]
                next_state = eval('lambda %s: %s' % (', '.join(arguments), compile_function(cell.next_state, lambda token: token)))
                outputs = {pin: eval('lambda %s, %s: %s' % (cell.state_names[0], cell.state_names[1],
                                                            compile_function(expression, lambda token: token)))
                           for pin, expression in cell.outputs.items() if expression}
                function = (next_state, arguments, outputs)
            self.compiled[key] = function
        return self.compiled[key]

    def run(self, seed):
        netlist = self.netlist
        mask = self.mask
        values = {'<const0>': 0, '<const1>': mask}
        for port, (direction, net) in netlist.ports.items():
            if direction == 'INPUT':
                values[net] = self.held[port] if port in self.held else self.random_value(seed, 'port/' + port)
        for name, (master, pins) in netlist.insts.items():
            if not self.is_source(master):
                continue
            cell = self.cells.get(master)
            if cell is None:
                if any(net is not None for net in pins.values()):
                    raise ValueError('simulation: no model of %s' % master)
                continue
            function = self.state_function(master)
            if function is None:
                inputs = dict(cell.inputs)
                for pin, net in pins.items():
                    if net is not None and base_pin(pin) not in inputs:
                        values[net] = self.random_value(seed, 'source/%s/%s' % (name, pin))
                continue
            next_state, arguments, outputs = function
            state = self.random_value(seed, 'register/' + name)
            first = next_state(*[state if argument == 'D' else 0 for argument in arguments]) & mask
            for pin, output in outputs.items():
                if pins.get(pin) is not None:
                    values[pins[pin]] = output(first, first ^ mask) & mask
        for name in self.order:
            master, pins = netlist.insts[name]
            if master == '<buffer>':
                values[pins['Y']] = values.get(pins['A'], 0)
                continue
            for pin in self.cells[master].outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                function, arguments = self.function(master, pin)
                values[net] = function(*[values.get(pins.get(argument), 0) for argument in arguments]) & mask
        return values


def signatures(simulator, seed, passes):
    digests = collections.defaultdict(int)
    ones = collections.defaultdict(int)
    for index in range(passes):
        values = simulator.run('%s/%d' % (seed, index))
        for net, value in values.items():
            digests[net] = hash((digests[net], value))
            ones[net] += value.bit_count()
    total = simulator.width * passes
    return {net: (digests[net], ones[net]) for net in digests}, total


def with_directed(random_signatures, simulator):
    """signatures extended by the directed vectors"""
    values = simulator.run('directed')
    result = {}
    for net, (digest, ones) in random_signatures.items():
        value = values.get(net, 0)
        result[net] = (hash((digest, value)), ones + value.bit_count())
    return result


def perturbed(pattern, count, seed):
    """a counterexample and count - 1 neighbours of it, each input flipped with a probability of 1/32"""
    directed = {}
    everything = (1 << count) - 1
    for key, bit in pattern.items():
        generator = random.Random('%s/%s' % (seed, key))
        flips = everything
        for _ in range(5):
            flips &= generator.getrandbits(count)
        directed[key] = ((everything if bit else 0) ^ flips) & ~1 | bit
    return directed


def apply_patch(database, patch, cells):
    patched = Netlist()
    patched.insts = dict(database.insts)
    patched.ports = database.ports
    for cell in patch['cells']:
        patched.insts[cell['name']] = (cell['master'], dict(cell['pins']))
    for rewire in patch['rewires']:
        master, pins = patched.insts[rewire['inst']]
        pins = dict(pins)
        pins[rewire['pin']] = rewire['net']
        patched.insts[rewire['inst']] = (master, pins)
    for name in patch['dead']:
        del patched.insts[name]
    patched.index(cells)
    return patched


# geometry and trees of the start

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def is_buffer(cell):
    return cell is not None and not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
        and list(cell.outputs.values())[0] == cell.inputs[0][0]


def is_inverter(cell):
    return cell is not None and not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
        and re.sub(r'[\s()]', '', list(cell.outputs.values())[0]) == '!' + cell.inputs[0][0]


def stem(name):
    return re.sub(r'\\\[\d+\\\]$', '', name)


def read_tcl_setting(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^set %s \{([^}]*)\}' % name, text, re.M)
    if not match:
        match = re.search(r'^set %s (\S+)' % name, text, re.M)
    return match.group(1).split()


class Design:
    """the start database with its geometry, clock trees and buffer trees"""

    def __init__(self, netlist, cells, sizes):
        self.netlist = netlist
        self.cells = cells
        self.sizes = sizes
        self.clock_nets = self.find_clock_nets()

    def cell(self, inst):
        return self.cells.get(self.netlist.insts[inst][0])

    def position(self, inst):
        if inst is None:
            return None
        location = self.netlist.locations.get(inst)
        if location is None:
            return None
        width, height = self.sizes.get(self.netlist.insts[inst][0], (0.0, 0.0))
        return (location[0] + width / 2, location[1] + height / 2)

    def pin_position(self, inst, pin):
        if inst is None:
            return self.netlist.port_locations.get(pin)
        return self.position(inst)

    def find_clock_nets(self):
        netlist = self.netlist
        nets = set()
        for (inst, pin), net in netlist.pin_net.items():
            cell = self.cell(inst)
            if cell is None or pin not in cell.clocks:
                continue
            while net is not None and net not in nets:
                nets.add(net)
                driver = netlist.drivers.get(net)
                if driver is None or driver[0] is None:
                    break
                source = self.cell(driver[0])
                pins = netlist.insts[driver[0]][1]
                if source is not None and source.gate:
                    net = pins.get('CLK')
                elif is_buffer(source) or is_inverter(source):
                    net = pins.get(source.inputs[0][0])
                else:
                    break
        return nets

    def tree(self, net, inverting=False):
        """nets of the buffer tree below a net, each with its polarity"""
        found = [(net, False)]
        index = 0
        while index < len(found):
            current, inverted = found[index]
            index += 1
            for inst, pin in self.netlist.sinks.get(current, []):
                if inst is None:
                    continue
                cell = self.cell(inst)
                if is_buffer(cell) or (inverting and is_inverter(cell)):
                    output = self.netlist.insts[inst][1].get(list(cell.outputs)[0])
                    if output is not None:
                        found.append((output, inverted ^ is_inverter(cell)))
        return found

    def leaf_sinks(self, net):
        """sinks of a net other than buffers and inverters"""
        result = []
        for inst, pin in self.netlist.sinks.get(net, []):
            cell = self.cell(inst) if inst is not None else None
            if inst is None or not (is_buffer(cell) or is_inverter(cell)):
                result.append((inst, pin))
        return result

    def net_distance(self, net, point):
        """distance from a point to the driver or the nearest sink that is not a buffer"""
        pins = self.leaf_sinks(net)
        driver = self.netlist.drivers.get(net)
        if driver is not None:
            pins.append(driver)
        best = None
        for inst, pin in pins:
            position = self.pin_position(inst, pin)
            if position is not None:
                gap = distance(position, point)
                best = gap if best is None else min(best, gap)
        return 1e9 if best is None else best

    def has_buffer_sink(self, net):
        for inst, pin in self.netlist.sinks.get(net, []):
            if inst is not None and is_buffer(self.cell(inst)):
                return True
        return False


def endpoints(netlist, cells, excluded_ports):
    result = {}
    for name, (master, pins) in netlist.insts.items():
        if master == '<buffer>':
            continue
        cell = cells.get(master)
        if cell is None or not cell.sequential and cell.outputs:
            continue
        inputs = dict(cell.inputs)
        scan = 'SE' in inputs and 'SI' in inputs and not cell.gate
        for pin, net in pins.items():
            if base_pin(pin) not in inputs or base_pin(pin) in cell.clocks:
                continue
            if scan and pin in ('SE', 'SI'):
                continue
            result['%s/%s' % (name, pin)] = (name, pin, net)
    for port, (direction, net) in netlist.ports.items():
        if direction == 'OUTPUT' and not any(re.match(pattern, port) for pattern in excluded_ports):
            result['port/' + port] = (None, port, net)
    return result


def run(arguments):
    started = time.time()
    log = []

    def say(text):
        log.append(text)
        print('floor_patch: ' + text, flush=True)

    database, units = read_def(arguments.def_file)
    copy = read_verilog(arguments.netlist)
    masters = {master for master, _ in database.insts.values()} | {master for master, _ in copy.insts.values()}
    masters = {master for master in masters if master != '<buffer>' and not re.match(r'(TAPCELL|FILLER|DECAP)', master)}
    cells = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(cells))
    if missing:
        raise SystemExit('floor_patch: no liberty for %s' % ', '.join(missing))
    sizes = read_lef_sizes(arguments.lef)
    database.index(cells)
    copy.index(cells)
    design = Design(database, cells, sizes)
    say('start %d cells, copy %d cells, %d clock nets' % (len(database.insts), len(copy.insts), len(design.clock_nets)))

    # signatures
    # scan_en is held low, because the start's scan flops select SI when it is
    # high and the copy has none. test_mode stays random: both netlists carry
    # its reset bypass, so that cone inputs do not lose it.
    held = {port: 0 for port in arguments.hold}
    passes = max(1, arguments.vectors // arguments.width)
    total = passes * arguments.width
    database_signatures, _ = signatures(Simulator(database, cells, arguments.width, held), arguments.seed, passes)
    copy_signatures, _ = signatures(Simulator(copy, cells, arguments.width, held), arguments.seed, passes)
    say('%d vectors, %d and %d nets simulated' % (total, len(database_signatures), len(copy_signatures)))
    rare_count = arguments.rare

    def compute(database_signatures, copy_signatures, total):
        def reliable(signature):
            return min(signature[1], total - signature[1]) >= rare_count

        # endpoints
        excluded = [r'scan_out(\[|$)']
        database_endpoints = endpoints(database, cells, excluded)
        copy_endpoints = endpoints(copy, cells, excluded)
        changed = []
        new_endpoints = []
        for key, (inst, pin, net) in sorted(copy_endpoints.items()):
            if key not in database_endpoints:
                if inst is None or inst in database.insts:
                    raise SystemExit('floor_patch: endpoint %s of the copy has no match in the start' % key)
                new_endpoints.append(key)
                continue
            start_net = database_endpoints[key][2]
            if copy_signatures.get(net, (0, 0))[0] != database_signatures.get(start_net, (0, 0))[0]:
                changed.append(key)
        lost = sorted(set(database_endpoints) - set(copy_endpoints))
        if lost:
            raise SystemExit('floor_patch: start endpoints missing in the copy: %s' % ', '.join(lost[:10]))
        new_registers = sorted({copy_endpoints[key][0] for key in new_endpoints})
        say('%d endpoints compared, %d changed, %d new cells with %d inputs' %
            (len(copy_endpoints), len(changed), len(new_registers), len(new_endpoints)))

        # signature index of the start, clock nets left out
        by_signature = collections.defaultdict(list)
        for net, signature in database_signatures.items():
            if net in design.clock_nets or net.startswith('<const') or not reliable(signature):
                continue
            if net not in database.drivers:
                continue
            by_signature[signature[0]].append(net)

        # cone walk in the copy
        resolved = {}
        patch_cells = []

        def named_candidates(net):
            return sorted({tree_net for tree_net, inverted in design.tree(net) if not inverted and tree_net not in design.clock_nets})

        def resolve(net):
            while True:
                driver = copy.drivers.get(net)
                if driver is not None and driver[0] is not None and copy.insts[driver[0]][0] == '<buffer>':
                    net = copy.insts[driver[0]][1]['A']
                    continue
                break
            if net in resolved:
                return resolved[net]
            if net.startswith('<const'):
                resolved[net] = ('constant', net[-2])
                return resolved[net]
            driver = copy.drivers.get(net)
            if driver is None:
                raise SystemExit('floor_patch: net %s of the copy has no driver' % net)
            inst, pin = driver
            if inst is None:
                start_net = database.ports[pin][1]
                resolved[net] = ('reuse', named_candidates(start_net), 'port ' + pin)
                return resolved[net]
            master = copy.insts[inst][0]
            cell = cells.get(master)
            if cell is None or cell.sequential:
                if inst in database.insts:
                    start_net = database.insts[inst][1].get(pin)
                    if start_net is None:
                        raise SystemExit('floor_patch: %s/%s is unconnected in the start' % (inst, pin))
                    resolved[net] = ('reuse', named_candidates(start_net), 'output of ' + inst)
                else:
                    resolved[net] = ('new', 'floor_net_%d' % len(resolved), None)
                return resolved[net]
            signature = copy_signatures[net]
            if reliable(signature) and signature[0] in by_signature:
                candidates = set()
                for start_net in by_signature[signature[0]]:
                    candidates.update(named_candidates(start_net))
                resolved[net] = ('reuse', sorted(candidates), 'signature')
                return resolved[net]
            resolved[net] = ('new', 'floor_net_%d' % len(resolved), None)
            patch_cells.append(inst)
            for input_pin, _ in cell.inputs:
                input_net = copy.insts[inst][1].get(input_pin)
                if input_net is None:
                    raise SystemExit('floor_patch: %s/%s is unconnected in the copy' % (inst, input_pin))
                resolve(input_net)
            return resolved[net]

        for key in changed + new_endpoints:
            resolve(copy_endpoints[key][2])
        say('%d patch cells' % len(patch_cells))

        # new registers and gates, in the start's scan style
        scan_swap = dict(zip(*[iter(read_tcl_setting(arguments.scan_settings, 'scan_swap'))] * 2))
        chain_clocks = read_tcl_setting(arguments.scan_settings, 'chain_clocks')
        scan_port = read_tcl_setting(arguments.scan_settings, 'scan_enable_port')[0]
        gate_names = [name for name in new_registers if cells[copy.insts[name][0]].gate]
        flop_names = [name for name in new_registers if name not in gate_names]

        def copy_clock(inst):
            """the start's root net of the gated clock that a new cell belongs to"""
            net = copy.insts[inst][1]['CLK']
            driver = copy.drivers[net]
            if driver[0] is None:
                return database.ports[driver[1]][1], driver[1], None
            gate = driver[0]
            if gate in database.insts:
                return database.insts[gate][1]['GCLK'], clock_port(gate), gate
            return None, clock_port(gate), gate

        def clock_port(gate):
            driver = copy.drivers[copy.insts[gate][1]['CLK']]
            return driver[1] if driver[0] is None else clock_port(driver[0])

        def leaves(root):
            result = {}
            for net, inverted in design.tree(root):
                sinks = [inst for inst, pin in design.leaf_sinks(net) if inst is not None]
                if sinks:
                    result[net] = sinks
            return result

        # where the endpoints of a new register lie in the start
        def consumers(inst):
            points = []
            seen = set()
            stack = [net for pin, net in copy.insts[inst][1].items() if base_pin(pin) in cells[copy.insts[inst][0]].outputs]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for sink, pin in copy.sinks.get(net, []):
                    if sink is None:
                        continue
                    master = copy.insts[sink][0]
                    cell = cells.get(master)
                    if master == '<buffer>' or (cell is not None and not cell.sequential and cell.outputs):
                        stack.extend(net for pin, net in copy.insts[sink][1].items()
                                     if master == '<buffer>' and pin == 'Y' or cell is not None and pin in cell.outputs)
                    elif sink in database.insts:
                        points.append(design.position(sink))
            return centroid(points)

        def siblings_centroid(inst):
            name = stem(inst)
            return centroid([design.position(other) for other in database.insts
                             if stem(other) == name and other != inst])

        placements = {}
        clock_nets = {}
        reasons = {}
        leaf_load = collections.Counter()

        # A new clock gate joins a leaf that already clocks gates of the start,
        # so that its registers get the insertion delay of their peers behind
        # those gates; a leaf of the registers' own subtree is later by a
        # gate's and a buffer's delay.
        def clocks_gate(sinks):
            return any(design.cell(sink) is not None and design.cell(sink).gate for sink in sinks)

        def join_tree(inst, root, desired, reason):
            tree_leaves = leaves(root)
            name = stem(inst)
            is_gate = cells[copy.insts[inst][0]].gate
            ranked = []
            for net, sinks in tree_leaves.items():
                family = [sink for sink in sinks if stem(sink) == name] or sinks
                nearest = min(family, key=lambda sink: distance(design.position(sink), desired))
                ranked.append((leaf_load[net] >= arguments.leaf_sinks, is_gate and not clocks_gate(sinks),
                               not any(stem(sink) == name for sink in sinks),
                               distance(design.position(nearest), desired), net, nearest))
            if not ranked:
                raise SystemExit('floor_patch: the clock of %s has no leaf in the start' % inst)
            ranked.sort()
            net, nearest = ranked[0][-2:]
            leaf_load[net] += 1
            clock_nets[inst] = net
            placements[inst] = design.position(nearest)
            reasons[inst] = '%s, on clock leaf %s beside %s' % (reason, net, nearest)

        # Behind a new gate comes the buffer that the tree builder put behind
        # the nearest gate of the start on the same leaf, with the gate's
        # registers on its output, so that they sit at their peers' depth.
        gate_buffers = {}

        def peer_buffer(inst):
            net = clock_nets[inst]
            peers = [sink for sink, pin in design.leaf_sinks(net)
                     if sink is not None and design.cell(sink) is not None and design.cell(sink).gate]
            if not peers:
                return None
            peer = min(peers, key=lambda sink: (distance(design.position(sink), placements[inst]), sink))
            sinks = database.sinks.get(database.insts[peer][1]['GCLK'], [])
            if len(sinks) != 1 or sinks[0][0] is None or not is_buffer(design.cell(sinks[0][0])):
                return None
            return database.insts[sinks[0][0]][0], peer

        for inst in gate_names:
            flops = [name for name in flop_names if copy.drivers[copy.insts[name][1]['CLK']][0] == inst]
            desired = centroid([consumers(flop) or siblings_centroid(flop) for flop in flops])
            root, port, _ = copy_clock(inst)
            join_tree(inst, root, desired, 'new clock gate of %d registers' % len(flops))
            found = peer_buffer(inst)
            if found is not None:
                gate_buffers[inst] = found
        for inst in flop_names:
            root, port, gate = copy_clock(inst)
            if root is None:
                clock_nets[inst] = 'floor_clock_' + gate + ('_buffered' if gate in gate_buffers else '')
                placements[inst] = placements[gate]
                reasons[inst] = 'new register on the new gate %s' % gate
                continue
            desired = consumers(inst) or siblings_centroid(inst)
            join_tree(inst, root, desired, 'new register')

        # patch cells lie at the centroid of what they drive
        endpoint_positions = {}
        for key in changed:
            inst, pin, net = database_endpoints[key]
            endpoint_positions[key] = design.pin_position(inst, pin)
        patch_set = set(patch_cells)

        def sink_points(net, depth=0):
            points = []
            for sink, pin in copy.sinks.get(net, []):
                key = '%s/%s' % (sink, pin) if sink is not None else 'port/' + pin
                if key in endpoint_positions:
                    points.append(endpoint_positions[key])
                elif sink in placements:
                    points.append(placements[sink])
                elif sink in patch_set:
                    points.append(place_patch(sink))
                elif sink is not None and copy.insts[sink][0] == '<buffer>':
                    points.extend(sink_points(copy.insts[sink][1]['Y']))
            return points

        def place_patch(inst):
            if inst not in placements:
                placements[inst] = None
                cell = cells[copy.insts[inst][0]]
                points = []
                for pin in cell.outputs:
                    points.extend(sink_points(copy.insts[inst][1][pin]))
                placements[inst] = centroid(points)
            return placements[inst]

        for inst in patch_cells:
            if place_patch(inst) is None:
                raise SystemExit('floor_patch: patch cell %s drives nothing that has a place' % inst)

        # the nearest buffered copy of each reused net
        reused = collections.Counter()

        def connection(net, point):
            while True:
                driver = copy.drivers.get(net)
                if driver is not None and driver[0] is not None and copy.insts[driver[0]][0] == '<buffer>':
                    net = copy.insts[driver[0]][1]['A']
                    continue
                break
            kind = resolved[net]
            if kind[0] == 'new':
                return kind[1]
            if kind[0] == 'constant':
                return '<const%s>' % kind[1]
            candidates = kind[1]
            if not candidates:
                raise SystemExit('floor_patch: no start net for %s' % net)
            leaves_only = [candidate for candidate in candidates if not design.has_buffer_sink(candidate)] or candidates
            best = min(leaves_only, key=lambda candidate: (design.net_distance(candidate, point), candidate))
            reused[(best, kind[2])] += 1
            return best

        scan_leaves = [net for net, inverted in design.tree(database.ports[scan_port][1]) if not inverted
                       and any(pin == 'SE' for inst, pin in design.leaf_sinks(net))]

        def scan_enable(point):
            return min(scan_leaves, key=lambda net: (design.net_distance(net, point), net))

        new_cells = []
        for inst in gate_names + flop_names + patch_cells:
            master, pins = copy.insts[inst]
            cell = cells[master]
            connections = {}
            point = placements[inst]
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if pin in cell.outputs:
                    connections[pin] = resolved[net][1] if net in resolved else None
                    if connections[pin] is None:
                        connections[pin] = 'floor_net_%s' % len(resolved)
                        resolved[net] = ('new', connections[pin], None)
                elif pin in cell.clocks:
                    connections[pin] = clock_nets[inst]
                elif pin == 'SE':
                    connections[pin] = scan_enable(point)
                else:
                    connections[pin] = connection(net, point)
            kind = 'patch'
            if inst in flop_names:
                kind = 'register'
                if master not in scan_swap:
                    raise SystemExit('floor_patch: no scan flop for %s' % master)
                master = scan_swap[master]
                connections['SE'] = scan_enable(point)
                reason = reasons[inst]
            elif inst in gate_names:
                kind = 'gate'
                connections['GCLK'] = 'floor_clock_' + inst
                reason = reasons[inst]
            else:
                reason = 'patch cell'
            name = inst if kind != 'patch' else 'floor_patch_%d' % len(new_cells)
            new_cells.append({'name': name, 'copy_name': inst, 'master': master, 'kind': kind,
                              'x': round(point[0], 3), 'y': round(point[1], 3), 'pins': connections, 'reason': reason})

        for gate, (master, peer) in sorted(gate_buffers.items()):
            point = placements[gate]
            new_cells.append({'name': 'floor_clkbuf_' + gate, 'copy_name': gate, 'master': master, 'kind': 'clock buffer',
                              'x': round(point[0], 3), 'y': round(point[1], 3),
                              'pins': {'A': 'floor_clock_' + gate, 'Y': 'floor_clock_' + gate + '_buffered'},
                              'reason': 'clock buffer behind the new gate %s, as behind its peer %s' % (gate, peer)})

        # changed endpoints are rewired at the head of their own buffer chain
        rewires = []
        for key in changed:
            inst, pin, net = database_endpoints[key]
            head = (inst, pin)
            while True:
                head_net = database.pin_net.get(head) if head[0] is not None else database.ports[head[1]][1]
                driver = database.drivers.get(head_net)
                if driver is None or driver[0] is None or len(database.sinks.get(head_net, [])) != 1:
                    break
                cell = design.cell(driver[0])
                if not is_buffer(cell):
                    break
                head = (driver[0], cell.inputs[0][0])
            point = design.pin_position(*head)
            target = connection(copy_endpoints[key][2], point)
            rewires.append({'endpoint': key, 'inst': head[0], 'pin': head[1], 'net': target,
                            'old_net': database.pin_net.get(head) if head[0] is not None else database.ports[head[1]][1]})
            if head[0] is None:
                raise SystemExit('floor_patch: output port %s changes, which this script does not rewire' % head[1])

        # scan chains of the start
        scan_masters = set(scan_swap.values())
        scan_in_port = read_tcl_setting(arguments.scan_settings, 'scan_in_port')[0]

        def scan_source(net):
            while True:
                driver = database.drivers.get(net)
                if driver is None:
                    return None, None
                if driver[0] is None:
                    return None, driver[1]
                cell = design.cell(driver[0])
                if is_buffer(cell):
                    net = database.insts[driver[0]][1][cell.inputs[0][0]]
                    continue
                return driver[0], None

        following = {}
        for inst, (master, pins) in database.insts.items():
            if master in scan_masters and pins.get('SI') is not None:
                source, port = scan_source(pins['SI'])
                following[source if source is not None else port] = (inst, pins['SI'])
        chains = []
        for index, clock in enumerate(chain_clocks):
            start = '%s[%d]' % (scan_in_port, index)
            flops = []
            links = []
            current = start
            while current in following:
                inst, link_net = following[current]
                flops.append(inst)
                links.append((current, inst, link_net))
                current = inst
            chains.append({'index': index, 'clock': clock, 'flops': flops, 'links': links})
        say('start chains: %s' % ' '.join(str(len(chain['flops'])) for chain in chains))

        # each new register joins a chain of its own clock near it, keeping lengths even
        added = collections.Counter()
        groups = collections.defaultdict(list)
        for inst in flop_names:
            _, port, _ = copy_clock(inst)
            options = [chain for chain in chains if chain['clock'] == port]
            if not options:
                raise SystemExit('floor_patch: no chain on %s for %s' % (port, inst))
            shortest = min(len(chain['flops']) + added[chain['index']] for chain in options)

            def cost(chain):
                nearest = min(distance(design.position(flop), placements[inst]) for flop in chain['flops'])
                return (len(chain['flops']) + added[chain['index']] - shortest > arguments.chain_spread, nearest)
            chain = min(options, key=cost)
            added[chain['index']] += 1
            groups[(chain['index'], stem(inst))].append(inst)
        insertions = []
        for (index, _), flops in sorted(groups.items()):
            chain = chains[index]
            point = centroid([placements[flop] for flop in flops])
            direct = [link for link in chain['links'] if link[0] in database.insts
                      and database.insts[link[0]][1].get('QN') == link[2]
                      and not any(link[0] == other['after'] or link[1] == other['before'] for other in insertions)]
            after, before, link_net = min(direct, key=lambda link: distance(design.position(link[0]), point))
            order = []
            remaining = list(flops)
            current = design.position(after)
            while remaining:
                nearest = min(remaining, key=lambda flop: (distance(placements[flop], current), flop))
                remaining.remove(nearest)
                order.append(nearest)
                current = placements[nearest]
            insertions.append({'chain': index, 'after': after, 'before': before, 'link_net': link_net, 'flops': order})
        lengths = [len(chain['flops']) + added[chain['index']] for chain in chains]
        say('patched chains: %s' % ' '.join(str(length) for length in lengths))

        # gates left without a load once the endpoints are rewired
        loads = collections.Counter()
        for net, sinks in database.sinks.items():
            loads[net] = len(sinks)
        for rewire in rewires:
            loads[rewire['old_net']] -= 1
        for cell in new_cells:
            for pin, net in cell['pins'].items():
                if pin not in cells[cell['master']].outputs:
                    loads[net] += 1
        dead = []
        queue = [rewire['old_net'] for rewire in rewires]
        while queue:
            net = queue.pop()
            if loads[net] > 0 or net in design.clock_nets:
                continue
            driver = database.drivers.get(net)
            if driver is None or driver[0] is None or driver[0] in dead:
                continue
            cell = design.cell(driver[0])
            if cell is None or cell.sequential or not cell.inputs:
                continue
            outputs = [database.insts[driver[0]][1].get(pin) for pin in cell.outputs]
            if any(output is not None and loads[output] > 0 for output in outputs):
                continue
            dead.append(driver[0])
            for pin, _ in cell.inputs:
                input_net = database.insts[driver[0]][1].get(pin)
                if input_net is not None:
                    loads[input_net] -= 1
                    queue.append(input_net)
        say('%d start gates left without a load' % len(dead))

        return {'changed': changed, 'copy_endpoints': copy_endpoints, 'flop_names': flop_names, 'gate_names': gate_names,
                'new_cells': new_cells, 'rewires': rewires, 'insertions': insertions, 'lengths': lengths,
                'chains': chains, 'dead': dead, 'reused': reused}

    # refinement
    # Random vectors rarely reach a full address decode, so a patch that they
    # accept is proved by abc. Each counterexample then comes back with its
    # neighbours as directed vectors, and the patch is computed again.
    directed = {}
    directed_count = 0
    proved = False
    for round_index in range(arguments.rounds):
        if directed_count:
            database_now = with_directed(database_signatures, Simulator(database, cells, directed_count, held, directed))
            copy_now = with_directed(copy_signatures, Simulator(copy, cells, directed_count, held, directed))
        else:
            database_now, copy_now = database_signatures, copy_signatures
        result = compute(database_now, copy_now, total + directed_count)
        patch = {'cells': result['new_cells'], 'rewires': result['rewires'], 'dead': result['dead']}
        proved, failing, pattern = formal(apply_patch(database, patch, cells), copy, cells, held,
                                          os.path.join(arguments.formal_dir, 'round%d' % round_index))
        say('round %d: %d changed endpoints, %d patch cells, proof %s' %
            (round_index, len(result['changed']), sum(cell['kind'] == 'patch' for cell in result['new_cells']),
             'passed' if proved else 'failed at %s' % ', '.join(failing[:6])))
        if proved:
            break
        for key, value in perturbed(pattern, arguments.directed, '%s/round%d' % (arguments.seed, round_index)).items():
            directed[key] = directed.get(key, 0) | value << directed_count
        directed_count += arguments.directed
    if not proved:
        raise SystemExit('floor_patch: no proved patch after %d rounds' % arguments.rounds)
    changed = result['changed']
    copy_endpoints = result['copy_endpoints']
    flop_names = result['flop_names']
    gate_names = result['gate_names']
    new_cells = result['new_cells']
    rewires = result['rewires']
    insertions = result['insertions']
    lengths = result['lengths']
    chains = result['chains']
    dead = result['dead']
    reused = result['reused']

    # patch file and report
    patch = {
        'start_def': os.path.abspath(arguments.def_file),
        'copy_netlist': os.path.abspath(arguments.netlist),
        'vectors': total + directed_count,
        'directed_vectors': directed_count,
        'rounds': round_index + 1,
        'rare_count': int(rare_count),
        'changed': changed,
        'new_registers': flop_names,
        'new_gates': gate_names,
        'cells': new_cells,
        'rewires': rewires,
        'scan': insertions,
        'chain_lengths': lengths,
        'dead': sorted(dead),
        'reused': [{'net': net, 'matched_by': how, 'pins': count} for (net, how), count in sorted(reused.items())],
    }
    with open(arguments.json, 'w') as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)

    masters_count = collections.Counter(cell['master'] for cell in new_cells if cell['kind'] == 'patch')
    with open(arguments.report, 'w') as handle:
        handle.write('floor patch of %s from %s\n\n' % (os.path.basename(arguments.def_file), arguments.netlist))
        handle.write('vectors %d (%d directed), nets matched only with at least %d ones and zeros\n' %
                     (total + directed_count, directed_count, int(rare_count)))
        handle.write('proved equivalent to the copy by abc after %d rounds\n' % (round_index + 1))
        handle.write('endpoints compared %d, changed %d, new registers %d, new clock gates %d\n' %
                     (len(copy_endpoints), len(changed), len(flop_names), len(gate_names)))
        handle.write('patch cells %d, reused start nets %d, start gates left without a load %d\n\n' %
                     (sum(masters_count.values()), len(reused), len(dead)))
        handle.write('changed endpoints\n')
        for rewire in rewires:
            handle.write('  %-50s rewired at %s/%s\n' % (rewire['endpoint'], rewire['inst'], rewire['pin']))
        handle.write('\nnew registers and gates\n')
        for cell in new_cells:
            if cell['kind'] != 'patch':
                handle.write('  %-45s %-22s %s\n' % (cell['name'], cell['master'], cell['reason']))
        handle.write('\npatch cells by master\n')
        for master, count in sorted(masters_count.items()):
            handle.write('  %-24s %4d\n' % (master, count))
        handle.write('\nscan chains\n')
        for chain, length in zip(chains, lengths):
            handle.write('  %d %-5s %5d -> %5d\n' % (chain['index'], chain['clock'], len(chain['flops']), length))
        for insertion in insertions:
            handle.write('  chain %d: %d registers between %s and %s\n' %
                         (insertion['chain'], len(insertion['flops']), insertion['after'], insertion['before']))
        handle.write('\nstart gates left without a load\n')
        for name in sorted(dead):
            handle.write('  %s %s\n' % (name, database.insts[name][0]))
    say('done in %.0f s' % (time.time() - started))


def write_cut(netlist, cells, held, inputs, outputs, module, path):
    """the netlist's combinational logic between registers, ports and macros"""
    ids = {}

    def net_id(net):
        if net is None or net == '<const0>':
            return "1'b0"
        if net == '<const1>':
            return "1'b1"
        if net not in ids:
            ids[net] = 'n%d' % len(ids)
        return ids[net]

    lines = []
    present = set()
    for port, (direction, net) in netlist.ports.items():
        if direction != 'INPUT':
            continue
        if port in held:
            lines.append("  assign %s = 1'b%d;" % (net_id(net), held[port]))
        else:
            present.add('port/' + port)
            lines.append('  assign %s = %s;' % (net_id(net), inputs['port/' + port]))
    for name, (master, pins) in sorted(netlist.insts.items()):
        if master == '<buffer>':
            lines.append('  assign %s = %s;' % (net_id(pins['Y']), net_id(pins['A'])))
            continue
        cell = cells.get(master)
        if cell is not None and not cell.sequential and cell.outputs:
            for pin, expression in cell.outputs.items():
                if pins.get(pin) is None:
                    continue
                code = compile_function(expression, lambda token: net_id(pins.get(token)))
                lines.append('  assign %s = %s;' % (net_id(pins[pin]), code))
            continue
        if cell is not None and cell.state_names and cell.next_state:
            key = 'register/' + name
            present.add(key)
            state = inputs[key]
            first = compile_function(cell.next_state, lambda token: state if token == 'D' else "1'b0")
            for pin, expression in cell.outputs.items():
                if pins.get(pin) is None or expression is None:
                    continue
                code = compile_function(expression, lambda token: '(%s)' % first if token == cell.state_names[0]
                                        else '(~(%s))' % first)
                lines.append('  assign %s = %s;' % (net_id(pins[pin]), code))
            continue
        inputs_of = dict(cell.inputs) if cell is not None else {}
        for pin, net in pins.items():
            if net is not None and base_pin(pin) not in inputs_of:
                key = 'source/%s/%s' % (name, pin)
                present.add(key)
                lines.append('  assign %s = %s;' % (net_id(net), inputs[key]))
    for key, port in outputs.items():
        lines.append('  assign %s = %s;' % (port, net_id(key[1])))
    with open(path, 'w') as handle:
        handle.write('module %s(%s);\n' % (module, ', '.join(sorted(inputs.values()) + sorted(outputs.values()))))
        for port in sorted(inputs.values()):
            handle.write('  input %s;\n' % port)
        for port in sorted(outputs.values()):
            handle.write('  output %s;\n' % port)
        for net in ids.values():
            handle.write('  wire %s;\n' % net)
        handle.write('\n'.join(lines) + '\nendmodule\n')
    return present


def source_keys(netlist, cells, held):
    keys = {'port/' + port for port, (direction, net) in netlist.ports.items() if direction == 'INPUT' and port not in held}
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if master == '<buffer>' or cell is not None and not cell.sequential and cell.outputs:
            continue
        if cell is not None and cell.state_names and cell.next_state:
            keys.add('register/' + name)
            continue
        inputs_of = dict(cell.inputs) if cell is not None else {}
        for pin, net in pins.items():
            if net is not None and base_pin(pin) not in inputs_of:
                keys.add('source/%s/%s' % (name, pin))
    return keys


def formal(patched, copy, cells, held, folder):
    """combinational equivalence of every endpoint, registers matched by name, by yosys and abc"""
    os.makedirs(folder, exist_ok=True)
    excluded = [r'scan_out(\[|$)']
    patched_endpoints = endpoints(patched, cells, excluded)
    copy_endpoints = endpoints(copy, cells, excluded)
    keys = sorted(source_keys(patched, cells, held) | source_keys(copy, cells, held))
    inputs = {key: 'i%d' % index for index, key in enumerate(keys)}
    common = sorted(set(patched_endpoints) & set(copy_endpoints))
    names = {key: 'o%d' % index for index, key in enumerate(common)}
    write_cut(copy, cells, held, inputs, {(key, copy_endpoints[key][2]): names[key] for key in common},
              'gold', os.path.join(folder, 'gold.v'))
    write_cut(patched, cells, held, inputs, {(key, patched_endpoints[key][2]): names[key] for key in common},
              'gate', os.path.join(folder, 'gate.v'))
    script = os.path.join(folder, 'aiger.ys')
    with open(script, 'w') as handle:
        for module in ('gold', 'gate'):
            path = os.path.join(folder, module)
            handle.write('design -reset\nread_verilog %s.v\nhierarchy -top %s\n' % (path, module))
            handle.write('techmap\nopt -fast\naigmap\nwrite_aiger -zinit -map %s.map %s.aig\n' % (path, path))
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(folder, 'yosys.log'), '-s', script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit('floor_patch: yosys failed, see %s' % os.path.join(folder, 'yosys.log'))
    maps = []
    for module in ('gold', 'gate'):
        with open(os.path.join(folder, module + '.map')) as handle:
            maps.append([line.split() for line in handle if line.startswith(('input', 'output'))])
    if sorted((row[0], int(row[1]), row[3]) for row in maps[0]) != sorted((row[0], int(row[1]), row[3]) for row in maps[1]):
        raise SystemExit('floor_patch: the two aiger files number their ports differently')
    by_name = {name: key for key, name in inputs.items()}
    by_name.update({name: key for key, name in names.items()})
    input_keys = {int(row[1]): by_name[row[3]] for row in maps[0] if row[0] == 'input'}
    output_keys = {int(row[1]): by_name[row[3]] for row in maps[0] if row[0] == 'output'}
    result = subprocess.run(['yosys-abc', '-c', 'cec %s %s' % (os.path.join(folder, 'gold.aig'), os.path.join(folder, 'gate.aig'))],
                            capture_output=True, text=True, timeout=7200)
    with open(os.path.join(folder, 'abc.log'), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    if 'Networks are equivalent' in result.stdout:
        return True, [], {}
    failing = [output_keys[int(index)] for index in re.findall(r'\bpo(\d+)\b', ''.join(
        line for line in result.stdout.splitlines() if line.startswith('Verification failed')))]
    pattern = {}
    for line in result.stdout.splitlines():
        if line.startswith('INPUT:'):
            for index, value in re.findall(r'\bpi(\d+) = 1\'h([01])', line):
                pattern[input_keys[int(index)]] = int(value)
            break
    if not failing or not pattern:
        raise SystemExit('floor_patch: abc gave no verdict, see %s' % os.path.join(folder, 'abc.log'))
    return False, failing, pattern


def check(arguments):
    """every endpoint of the patched database against the copy's, with fresh vectors"""
    patched = read_verilog(arguments.check)
    copy = read_verilog(arguments.netlist)
    masters = {master for master, _ in patched.insts.values()} | {master for master, _ in copy.insts.values()}
    masters.discard('<buffer>')
    cells = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(cells))
    if missing:
        raise SystemExit('floor_patch: no liberty for %s' % ', '.join(missing))
    patched.index(cells)
    if arguments.plant:
        # a wrong gate planted on purpose, to see the check fail: the complement
        # of a patch cell that drives a register
        inst = arguments.plant
        if inst == 'auto':
            inst = sorted(driver[0] for net, driver in patched.drivers.items()
                          if driver[0] is not None and driver[0].startswith('floor_patch_')
                          and any(pin == 'D' for sink, pin in patched.sinks.get(net, [])))[0]
        master, pins = patched.insts[inst]
        planted = Cell('planted ' + master)
        planted.inputs = cells[master].inputs
        planted.outputs = {pin: '!(%s)' % expression for pin, expression in cells[master].outputs.items()}
        cells[planted.name] = planted
        patched.insts[inst] = (planted.name, pins)
        print('floor_patch: planted the complement of %s at %s' % (master, inst))
    patched.index(cells)
    copy.index(cells)
    held = {port: 0 for port in arguments.hold}
    passes = max(1, arguments.vectors // arguments.width)
    patched_signatures, total = signatures(Simulator(patched, cells, arguments.width, held), arguments.seed + '/check', passes)
    copy_signatures, _ = signatures(Simulator(copy, cells, arguments.width, held), arguments.seed + '/check', passes)
    excluded = [r'scan_out(\[|$)']
    patched_endpoints = endpoints(patched, cells, excluded)
    copy_endpoints = endpoints(copy, cells, excluded)
    only_patched = sorted(set(patched_endpoints) - set(copy_endpoints))
    only_copy = sorted(set(copy_endpoints) - set(patched_endpoints))
    differing = []
    for key in sorted(set(patched_endpoints) & set(copy_endpoints)):
        first = patched_signatures.get(patched_endpoints[key][2], (0, 0))[0]
        second = copy_signatures.get(copy_endpoints[key][2], (0, 0))[0]
        if first != second:
            differing.append(key)
    for key in only_patched:
        print('floor_patch: only in the patched database: %s' % key)
    for key in only_copy:
        print('floor_patch: only in the copy: %s' % key)
    for key in differing:
        print('floor_patch: differs: %s' % key)
    print('floor_patch: %d vectors, %d endpoints compared, %d differ, %d unmatched' %
          (total, len(set(patched_endpoints) & set(copy_endpoints)), len(differing), len(only_patched) + len(only_copy)))
    proved = True
    if arguments.formal:
        proved, failing, pattern = formal(patched, copy, cells, held, arguments.formal)
        for key in failing:
            print('floor_patch: formal counterexample at %s' % key)
        print('floor_patch: formal %s' % ('pass' if proved else 'FAIL'))
    if differing or only_patched or only_copy or not proved:
        print('floor_patch: CHECK FAIL')
        sys.exit(1)
    print('floor_patch: CHECK PASS')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+')
    parser.add_argument('--json')
    parser.add_argument('--report')
    parser.add_argument('--vectors', type=int, default=1 << 20)
    parser.add_argument('--rare', type=int, default=64)
    parser.add_argument('--leaf-sinks', type=int, default=4)
    parser.add_argument('--seed', default='floor')
    parser.add_argument('--rounds', type=int, default=6)
    parser.add_argument('--directed', type=int, default=4096)
    parser.add_argument('--formal-dir', default='floor_formal')
    parser.add_argument('--width', type=int, default=65536)
    parser.add_argument('--hold', nargs='*', default=['scan_en'])
    parser.add_argument('--scan-settings')
    parser.add_argument('--check', help='patched netlist, compared with the copy instead of computing a patch')
    parser.add_argument('--formal', help='folder for an equivalence proof by yosys and abc')
    parser.add_argument('--plant', help='instance of the patched netlist that gets a wrong gate')
    parser.add_argument('--chain-spread', type=int, default=3)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    if arguments.check:
        check(arguments)
    elif not (arguments.def_file and arguments.json and arguments.report and arguments.scan_settings):
        parser.error('a patch needs --def, --json, --report and --scan-settings')
    else:
        run(arguments)


if __name__ == '__main__':
    main()
