#!/usr/bin/env python3
# ===========================================================================
# reset_crossings.py  Reset-domain crossings of a gate netlist
# ===========================================================================
"""Usage: reset_crossings.py --netlist V --liberty LIB [LIB ...] --design JSON --accepted TSV"""

import argparse
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

CASE_ANALYSIS = {'scan_en': 0, 'test_mode': 0}
SPARE_PREFIX = 'spare_'

faults = []


def fail(message):
    sys.exit('reset_crossings: ' + message)


def fault(text):
    faults.append(text)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<continuation>\\\r?\n)
  | (?P<space>\s+)
  | (?P<punctuation>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
''', re.X | re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    for found in LIBERTY_TOKEN.finditer(text):
        kind = found.lastgroup
        if kind in ('comment', 'space', 'continuation'):
            continue
        tokens.append((kind, found.group(kind), found.start(), found.end()))
    if not tokens:
        fail('%s is empty' % path)
    index = 0

    def parse_statement():
        nonlocal index
        kind, name, _, _ = tokens[index]
        if kind != 'word':
            fail('%s: unparsed Liberty near offset %d' % (path, tokens[index][2]))
        index += 1
        punctuation = tokens[index][1]
        if punctuation == ':':
            index += 1
            start = index

            # Some kit files leave out the semicolon, so a line end closes
            # a simple attribute too.
            while tokens[index][0] != 'punctuation' or tokens[index][1] not in ';}':
                gap = text[tokens[index][3]:tokens[index + 1][2]]
                index += 1
                if '\n' in gap and '\\' not in gap:
                    break
            value = ' '.join(token[1] for token in tokens[start:index]).strip('"')
            if tokens[index][1] == ';':
                index += 1
            return 'attribute', name, value
        if punctuation != '(':
            fail('%s: unparsed Liberty statement %s' % (path, name))
        depth = 0
        opening = tokens[index][3]
        while True:
            if tokens[index][0] == 'punctuation' and tokens[index][1] == '(':
                depth += 1
            elif tokens[index][0] == 'punctuation' and tokens[index][1] == ')':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        arguments = text[opening:tokens[index][2]].strip().strip('"')
        index += 1
        if index < len(tokens) and tokens[index][1] == '{':
            index += 1
            group = Group(name, arguments)
            while tokens[index][1] != '}':
                kind, key, value = parse_statement()
                if kind == 'group':
                    group.groups.append(value)
                elif kind == 'attribute':
                    group.attributes[key] = value
            index += 1
            return 'group', name, group
        if index < len(tokens) and tokens[index][1] == ';':
            index += 1
        return 'complex', name, arguments

    try:
        kind, _, library = parse_statement()
    except IndexError:
        fail('%s ends inside a group' % path)
    if kind != 'group' or library.kind != 'library':
        fail('%s holds no library group' % path)
    return library


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r'\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))')


def parse_function(text):
    """Liberty function as a nested tuple: ('var', name), ('const', value),
    ('not', a), ('and', a, b), ('or', a, b) or ('xor', a, b)."""
    tokens = []
    for found in FUNCTION_TOKEN.finditer(text):
        name, constant, other = found.groups()
        if name:
            tokens.append(('var', name))
        elif constant:
            tokens.append(('const', int(constant)))
        elif other and not other.isspace():
            tokens.append(('op', other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ('end', None)

    def unary():
        nonlocal position
        kind, value = peek()
        if (kind, value) == ('op', '!'):
            position += 1
            return ('not', unary())
        if (kind, value) == ('op', '('):
            position += 1
            inner = disjunction()
            if peek() != ('op', ')'):
                raise ValueError(text)
            position += 1
            node = inner
        elif kind in ('var', 'const'):
            position += 1
            node = (kind, value)
        else:
            raise ValueError(text)
        while peek() == ('op', "'"):
            position += 1
            node = ('not', node)
        return node

    def conjunction():
        nonlocal position
        node = unary()
        while True:
            kind, value = peek()
            if (kind, value) in (('op', '*'), ('op', '&')):
                position += 1
                node = ('and', node, unary())
            elif kind in ('var', 'const') or (kind, value) in (('op', '!'), ('op', '(')):
                node = ('and', node, unary())
            else:
                return node

    def exclusive():
        nonlocal position
        node = conjunction()
        while peek() == ('op', '^'):
            position += 1
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        nonlocal position
        node = exclusive()
        while peek() in (('op', '+'), ('op', '|')):
            position += 1
            node = ('or', node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == 'var':
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != 'const':
        for branch in tree[1:]:
            variables(branch, found)
    return found


def truth_table(tree, inputs):
    """Output of the function for every input combination, as bit k of an
    integer, where bit i of k is the value of inputs[i]."""
    size = 1 << len(inputs)
    full = (1 << size) - 1

    def evaluate(node):
        kind = node[0]
        if kind == 'const':
            return full if node[1] else 0
        if kind == 'var':
            position = inputs.index(node[1])
            return sum(1 << combination for combination in range(size) if combination >> position & 1)
        if kind == 'not':
            return full & ~evaluate(node[1])
        left, right = evaluate(node[1]), evaluate(node[2])
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    return evaluate(tree)


def restrict(table, inputs, constants):
    """Constant output value (or None) and the inputs that can still change
    the output, with the given inputs held."""
    allowed = [combination for combination in range(1 << len(inputs))
               if all((combination >> inputs.index(pin) & 1) == value for pin, value in constants.items())]
    values = {table >> combination & 1 for combination in allowed}
    constant = values.pop() if len(values) == 1 else None
    live = []
    for position, pin in enumerate(inputs):
        if pin in constants:
            continue
        for combination in allowed:
            if not combination >> position & 1:
                if (table >> combination & 1) != (table >> (combination | 1 << position) & 1):
                    live.append(pin)
                    break
    return constant, live


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.buses = {}
        self.clock = []
        self.gate_pins = {}
        self.related = {}
        self.cache = {}

    def evaluate(self, output, constants):
        """(constant or None, live inputs) of one output or of the next state."""
        key = (output, tuple(sorted(constants.items())))
        if key not in self.cache:
            tree, inputs, table = self.functions[output]
            held = {pin: value for pin, value in constants.items() if pin in inputs}
            self.cache[key] = restrict(table, inputs, held)
        return self.cache[key]


def compile_function(text, cell, pin):
    try:
        tree = parse_function(text)
    except ValueError:
        fail('unparsed function %r of %s/%s' % (text, cell, pin))
    inputs = variables(tree)
    if len(inputs) > 8:
        fail('function of %s/%s has %d inputs' % (cell, pin, len(inputs)))
    return tree, inputs, truth_table(tree, inputs)


def bus_width(library, bus):
    name = bus.value('bus_type')
    for group in library.children('type'):
        if group.arguments == name:
            first, last = int(group.value('bit_from')), int(group.value('bit_to'))
            step = -1 if last < first else 1
            return [str(bit) for bit in range(first, last + step, step)]
    fail('bus type %s of %s is not defined' % (name, bus.arguments))


def setup_clock(group):
    """Clock pin of the setup checks in a pin or bus group and its pins."""
    for child in group.groups:
        if child.kind == 'timing' and child.value('timing_type', '').startswith('setup_'):
            return child.value('related_pin')
        found = setup_clock(child) if child.kind == 'pin' else None
        if found:
            return found
    return None


def read_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail('no Liberty file ' + path)
        library = read_liberty(path)
        for group in library.children('cell'):
            cells[group.arguments] = cell_model(library, group)
    return cells


def cell_model(library, group):
    name = group.arguments
    pins = {}
    for pin in group.children('pin'):
        pins[pin.arguments] = pin
    buses = {}
    for bus in group.children('bus'):
        buses[bus.arguments] = bus
    flops = group.children('ff')
    if group.children('memory'):
        cell = Cell(name, 'macro')
    elif group.value('clock_gating_integrated_cell'):
        cell = Cell(name, 'clock_gate')
    elif flops:
        cell = Cell(name, 'register')
    elif group.children('latch') or group.children('statetable'):
        cell = Cell(name, 'unsupported')
    else:
        cell = Cell(name, 'combinational')

    for pin_name, pin in pins.items():
        direction = pin.value('direction')
        if direction == 'input':
            cell.inputs.append(pin_name)
            cell.related[pin_name] = setup_clock(pin)
        elif direction == 'output':
            cell.outputs.append(pin_name)
        elif direction != 'internal':
            cell.kind = 'unsupported'
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin.value(role) in ('true', 'TRUE'):
                cell.gate_pins[role] = pin_name
        if pin.value('three_state'):
            cell.kind = 'unsupported'
    for bus_name, bus in buses.items():
        bits = ['%s[%s]' % (bus_name, bit) for bit in bus_width(library, bus)]
        if bus.value('direction') == 'input':
            cell.inputs.extend(bits)
            for bit in bits:
                cell.related[bit] = setup_clock(bus)
        elif bus.value('direction') == 'output':
            cell.outputs.extend(bits)
        else:
            cell.kind = 'unsupported'
        cell.buses[bus_name] = bits

    if cell.kind == 'combinational':
        for pin_name in cell.outputs:
            text = pins[pin_name].value('function')
            if text is None:
                cell.kind = 'unsupported'
                break
            cell.functions[pin_name] = compile_function(text, name, pin_name)
    elif cell.kind == 'register':
        flop = flops[0]
        for attribute in ('clocked_on', 'next_state'):
            if flop.value(attribute) is None:
                fail('%s has no %s' % (name, attribute))
        cell.functions['next_state'] = compile_function(flop.value('next_state'), name, 'next_state')
        cell.clock = variables(parse_function(flop.value('clocked_on')))
        terms = [flop.value(attribute) for attribute in ('clear', 'preset') if flop.value(attribute)]
        if terms:
            cell.functions['clear'] = compile_function(' + '.join('(%s)' % term for term in terms), name, 'clear')
    elif cell.kind == 'clock_gate':
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_out_pin'):
            if role not in cell.gate_pins:
                fail('clock gate %s has no %s' % (name, role))
    return cell


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r'''
    \\(?P<escaped>\S+)(?:\s|$)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+)
  | (?P<space>\s+)
  | (?P<other>[()\[\]{},.:=;])
  | (?P<bad>.)
''', re.X | re.S)

COMMENT = re.compile(r'/\*.*?\*/|//[^\n]*', re.S)
INSTANCE = re.compile(r'\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip('sS')[0].lower()
    digits = rest.lstrip('sS')[1:].replace('_', '')
    value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
    return ["1'b%d" % (value >> bit & 1) for bit in range(int(width) - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        if not Path(path).is_file():
            fail('no netlist ' + path)
        text = COMMENT.sub(' ', Path(path).read_text())
        if len(re.findall(r'\bendmodule\b', text)) != 1:
            fail('%s must hold exactly one module' % path)
        self.path = path
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        chunks = text.split(';')
        head = chunks[0].strip()
        if not re.match(r'module\s+\w+', head):
            fail('%s does not begin with a module' % path)
        self.module = head.split()[1].split('(')[0]
        if chunks[-1].strip() != 'endmodule':
            fail('%s does not end with endmodule' % path)
        for number, chunk in enumerate(chunks[1:-1], 2):
            self.add(chunk, number)
        if not self.instances:
            fail('no instances in ' + path)

    def add(self, chunk, number):
        statement = chunk.strip()
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output', 'inout', 'wire'):
            found = re.fullmatch(r'(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*', statement)
            if not found:
                fail('%s: unparsed declaration %r' % (self.path, statement[:80]))
            kind, first, last, name = found.groups()
            name = name.lstrip('\\')
            if first is not None:
                self.widths[name] = (int(first), int(last))
            if kind != 'wire':
                self.ports[name] = kind
            return
        if keyword == 'assign':
            found = re.fullmatch(r'assign\s+(.*?)\s*=\s*(.*?)\s*', statement, re.S)
            if not found:
                fail('%s: unparsed assign %r' % (self.path, statement[:80]))
            target = self.expression(found.group(1), statement)
            source = self.expression(found.group(2), statement)
            if len(target) != len(source):
                fail('%s: widths differ in %r' % (self.path, statement[:80]))
            self.assigns.extend(zip(target, source))
            return
        found = INSTANCE.fullmatch(statement)
        if not found:
            fail('%s: unparsed statement %r' % (self.path, statement[:80]))
        cell = found.group(1).strip().lstrip('\\')
        name = found.group(2).strip().lstrip('\\')
        if name in self.instances:
            fail('%s: instance %s appears twice' % (self.path, name))
        self.instances[name] = (cell, self.connections(found.group(3), name))

    def tokens(self, text, context):
        result = []
        for found in NETLIST_TOKEN.finditer(text):
            kind = found.lastgroup
            if kind == 'space':
                continue
            if kind == 'bad':
                fail('%s: unparsed text %r in %s' % (self.path, found.group(), context[:80]))
            result.append((kind, found.group(kind)))
        return result

    def connections(self, text, name):
        tokens = self.tokens(text, name)
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] != ('other', '.') or tokens[index + 2] != ('other', '('):
                fail('%s: unparsed connection of %s' % (self.path, name))
            pin = tokens[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == ('other', '('):
                    depth += 1
                elif tokens[end] == ('other', ')'):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(tokens):
                    fail('%s: unbalanced connection %s of %s' % (self.path, pin, name))
            inner = tokens[index + 3:end]
            pins[pin] = self.bits(inner, name) if inner else []
            index = end + 1
            if index < len(tokens):
                if tokens[index] != ('other', ','):
                    fail('%s: unparsed connection list of %s' % (self.path, name))
                index += 1
        return pins

    def expression(self, text, context):
        return self.bits(self.tokens(text, context), context)

    def bits(self, tokens, context):
        """Net names of a connection, most significant bit first."""
        result = []
        index = 0
        concatenation = tokens and tokens[0] == ('other', '{')
        if concatenation:
            if tokens[-1] != ('other', '}'):
                fail('%s: unparsed concatenation in %s' % (self.path, context[:80]))
            tokens = tokens[1:-1]
        while index < len(tokens):
            kind, value = tokens[index]
            index += 1
            if kind == 'number':
                if "'" not in value:
                    fail('%s: bare number %s in %s' % (self.path, value, context[:80]))
                result.extend(constant_bits(value))
            elif kind in ('name', 'escaped'):
                select = None
                if kind == 'name' and index < len(tokens) and tokens[index] == ('other', '['):
                    if tokens[index + 2] == ('other', ']'):
                        select = (int(tokens[index + 1][1]), int(tokens[index + 1][1]))
                        index += 3
                    elif tokens[index + 2] == ('other', ':') and tokens[index + 4] == ('other', ']'):
                        select = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                        index += 5
                    else:
                        fail('%s: unparsed bit select of %s' % (self.path, value))
                if select is None and value in self.widths:
                    select = self.widths[value]
                if select is None:
                    result.append(value)
                else:
                    first, last = select
                    step = -1 if first >= last else 1
                    result.extend('%s[%d]' % (value, bit) for bit in range(first, last + step, step))
            else:
                fail('%s: unparsed %r in %s' % (self.path, value, context[:80]))
            if index < len(tokens):
                if not concatenation or tokens[index] != ('other', ','):
                    fail('%s: unparsed connection in %s' % (self.path, context[:80]))
                index += 1
        return result


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells, reset_ports):
        self.netlist = netlist
        self.reset_ports = reset_ports
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.constant = {}

        # Aliases of assign statements
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in netlist.assigns:
            first, second = root(target), root(source)
            if first != second:
                if first.startswith("1'b"):
                    first, second = second, first
                parent[first] = second

        # Pins of each instance
        unknown = set()
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            if cell.kind == 'unsupported':
                fail('%s is a %s, whose kind of cell is not modelled' % (name, cell_name))
            self.cells[name] = cell
            pins = {}
            for pin, nets in connections.items():
                if pin in cell.buses:
                    bits = cell.buses[pin]
                    if len(nets) != len(bits):
                        fail('%s/%s has %d bits, not %d' % (name, pin, len(nets), len(bits)))
                    for bit, net in zip(bits, nets):
                        pins[bit] = root(net)
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(nets) != 1:
                        fail('%s/%s is not one net' % (name, pin))
                    pins[pin] = root(nets[0])
                else:
                    fail('%s has no pin %s on %s' % (cell_name, pin, name))
            self.pins[name] = pins
        if unknown:
            fail('cells not in the libraries: ' + ', '.join(sorted(unknown)))

        # Drivers and loads
        for port, kind in netlist.ports.items():
            for net in netlist.bits([('name', port)], port):
                net = root(net)
                if kind == 'input':
                    self.set_driver(net, ('port', port))
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.set_driver(net, ('cell', name, pin))
                else:
                    self.loads[net].append((name, pin))
        for net in list(self.loads) + list(self.driver):
            if net.startswith("1'b"):
                self.constant[net] = int(net[3])
        undriven = sorted(net for net in self.loads if net not in self.driver and net not in self.constant)
        if undriven:
            fail('%d nets with loads and no driver, such as %s' % (len(undriven), undriven[:3]))
        for port, value in CASE_ANALYSIS.items():
            if netlist.ports.get(port) != 'input':
                fail('%s has no input %s for the case analysis' % (netlist.path, port))
            self.constant[root(port)] = value
        for port in reset_ports:
            if netlist.ports.get(port) != 'input':
                fail('%s has no reset input %s' % (netlist.path, port))
        self.root = root

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            fail('constant %s is driven by %s' % (net, driver[1]))
        if net in self.driver:
            fail('net %s has two drivers, %s and %s' % (net, self.driver[net][1], driver[1]))
        self.driver[net] = driver

    def instances_of(self, kind):
        return [name for name, cell in self.cells.items() if cell.kind == kind]

    # -----------------------------------------------------------------------
    # Constants and live arcs
    # -----------------------------------------------------------------------

    def propagate(self):
        """Constants of the case analysis and ties through the combinational
        cells, and the arcs that stay live, in topological order."""
        combinational = self.instances_of('combinational')
        waiting = {}
        ready = []
        for name in combinational:
            inputs = [net for pin, net in self.pins[name].items() if pin in self.cells[name].inputs]
            count = sum(1 for net in inputs if self.comb_driver(net))
            waiting[name] = count
            if count == 0:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for pin, net in self.pins[name].items():
                if pin in self.cells[name].outputs:
                    for load, _ in self.loads.get(net, []):
                        if load in waiting and self.cells[load].kind == 'combinational':
                            waiting[load] -= 1
                            if waiting[load] == 0:
                                ready.append(load)
        if len(self.order) != len(combinational):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            fail('combinational loop through %d cells, such as %s' % (len(stuck), stuck[:3]))

        self.arcs = {}
        for name in self.order:
            cell = self.cells[name]
            pins = self.pins[name]
            held = {pin: self.constant[net] for pin, net in pins.items()
                    if pin in cell.inputs and net in self.constant}
            arcs = []
            for output in cell.outputs:
                net = pins.get(output)
                if net is None:
                    continue
                value, live = cell.evaluate(output, held)
                if value is not None:
                    self.constant[net] = value
                    continue
                for pin in live:
                    if pin not in pins:
                        fail('input %s of %s is not connected' % (pin, name))
                    arcs.append((pins[pin], net))
            self.arcs[name] = arcs
        self.fanout = defaultdict(list)
        for name, arcs in self.arcs.items():
            for source, target in arcs:
                self.fanout[source].append(target)

    def comb_driver(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] == 'cell' and self.cells[driver[1]].kind == 'combinational'

    def fanin(self, net):
        """Nets that can change a combinational cell's output net."""
        driver = self.driver.get(net)
        if driver is None or driver[0] != 'cell' or self.cells[driver[1]].kind != 'combinational':
            return []
        return [source for source, target in self.arcs[driver[1]] if target == net]

    def leaves(self, net, limit=None):
        """Start points of the combinational cone of a net: ('port', name),
        ('cell', instance) or ('undriven', net). Constants are left out."""
        seen = {net}
        stack = [net]
        found = set()
        while stack:
            current = stack.pop()
            if current in self.constant:
                continue
            driver = self.driver.get(current)
            if driver is None:
                found.add(('undriven', current))
            elif driver[0] == 'port':
                found.add(('port', driver[1]))
            elif self.cells[driver[1]].kind != 'combinational':
                found.add(('cell', driver[1]))
            else:
                for source in self.fanin(current):
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
                        if limit is not None and len(seen) > limit:
                            return None
        return found

    # -----------------------------------------------------------------------
    # Registers, clocks and clock gates
    # -----------------------------------------------------------------------

    def held_pins(self, name):
        cell = self.cells[name]
        pins = self.pins[name]
        return {pin: self.constant[pins[pin]] for pin in cell.inputs if pin in pins and pins[pin] in self.constant}

    def classify(self):
        self.registers = self.instances_of('register')
        self.gates = self.instances_of('clock_gate')
        self.macros = self.instances_of('macro')

        # Clock of each register, through buffers and clock gates
        self.clock_port = {}
        self.clock_gates = {}
        self.tied = set()
        for name in self.registers:
            cell = self.cells[name]
            nets = [self.pins[name].get(pin) for pin in cell.clock]
            if None in nets or len(nets) != 1:
                fail('%s has no single clock pin' % name)
            port, gates = self.trace_clock(nets[0], name)
            if port is None:
                self.tied.add(name)
            self.clock_port[name] = port
            self.clock_gates[name] = gates
        self.gated = defaultdict(list)
        for name in self.registers:
            if name not in self.tied:
                for gate in self.clock_gates[name]:
                    self.gated[gate].append(name)

        # Data and reset pins that stay live
        self.data_pins = {}
        self.clear_pins = {}
        for name in self.registers:
            self.data_pins[name] = []
            self.clear_pins[name] = []
            if name in self.tied:
                continue
            cell = self.cells[name]
            held = self.held_pins(name)
            _, live = cell.evaluate('next_state', held)
            self.data_pins[name] = [pin for pin in live if pin in self.pins[name]]
            if 'clear' in cell.functions:
                value, live = cell.evaluate('clear', held)
                if value is None:
                    self.clear_pins[name] = [pin for pin in live if pin in self.pins[name]]
                elif value == 1:
                    fail('%s is held in reset' % name)
        self.enable_live = {}
        for name in self.gates:
            cell = self.cells[name]
            test = cell.gate_pins.get('clock_gate_test_pin')
            held = self.held_pins(name)
            if test is not None and test not in held:
                fail('%s has a test enable that the case analysis does not hold' % name)
            self.enable_live[name] = test is None or held[test] == 0

    def trace_clock(self, net, owner):
        gates = []
        while True:
            if net in self.constant:
                return None, gates
            driver = self.driver.get(net)
            if driver is None:
                fail('clock of %s is undriven at %s' % (owner, net))
            if driver[0] == 'port':
                return driver[1], gates
            cell = self.cells[driver[1]]
            if cell.kind == 'clock_gate':
                gates.append(driver[1])
                net = self.pins[driver[1]][cell.gate_pins['clock_gate_clock_pin']]
                continue
            sources = self.fanin(net) if cell.kind == 'combinational' else []
            if len(sources) != 1:
                fail('clock of %s passes %s (%s), which is not a buffer or inverter' % (owner, driver[1], cell.name))
            net = sources[0]

    def output_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name].items() if pin in cell.outputs]

    # -----------------------------------------------------------------------
    # Reset domains
    # -----------------------------------------------------------------------

    def domains(self):
        """Reset ports of each register: those that clear it asynchronously,
        else those whose synchronized copy clears it, else the reset of its
        clock, since a register without reset holds data that its own
        domain's registers qualify."""
        self.asynchronous = {}
        for name in self.registers:
            self.asynchronous_of(name, [])

        # Synchronized copies of a reset port
        copies = {}
        changed = True
        while changed:
            changed = False
            for name in self.registers:
                if name in copies or name in self.tied:
                    continue
                ports = set()
                plain = True
                for pin in self.data_pins[name]:
                    found = self.leaves(self.pins[name][pin], limit=16)
                    if found is None:
                        plain = False
                        break
                    for kind, item in found:
                        if kind == 'port' and item in self.reset_ports:
                            ports.add(item)
                        elif kind == 'cell' and item in copies:
                            ports |= copies[item]
                        else:
                            plain = False
                if not plain:
                    continue
                if not ports:
                    ports = set(self.asynchronous[name])
                if len(ports) == 1:
                    copies[name] = ports
                    changed = True
        self.copies = copies

        # Reset of each clock, from the copies that it clocks
        self.clock_resets = defaultdict(set)
        for name, ports in copies.items():
            self.clock_resets[self.clock_port[name]] |= ports

        # Registers that a copy or a reset port reaches as data or enable
        reached = defaultdict(set)
        starts = [(self.output_nets(name), ports) for name, ports in copies.items()]
        starts += [([self.root(port)], {port}) for port in self.reset_ports]
        for nets, ports in starts:
            seen = set(nets)
            stack = list(nets)
            while stack:
                net = stack.pop()
                for target in self.fanout.get(net, []):
                    if target not in seen:
                        seen.add(target)
                        stack.append(target)
            for net in seen:
                for kind, load, _ in self.endpoints(net):
                    for register in [load] if kind == 'register' else self.gated[load] if kind == 'gate' else []:
                        reached[register] |= ports

        self.domain = {}
        self.domain_origin = {}
        for name in self.registers:
            if self.asynchronous[name]:
                ports, origin = set(self.asynchronous[name]), 'asynchronous'
            elif copies.get(name) or reached.get(name):
                ports, origin = set(copies.get(name, set())) | reached[name], 'synchronous'
            else:
                ports, origin = set(self.clock_resets.get(self.clock_port[name], set())), 'clock'
            self.domain[name] = frozenset(ports)
            self.domain_origin[name] = origin

        # Macro inputs, by the clock of their setup check
        self.macro_domain = {}
        for name in self.macros:
            cell = self.cells[name]
            for pin in cell.inputs:
                clock_pin = cell.related.get(pin)
                ports = frozenset()
                clock = None
                if clock_pin and clock_pin in self.pins[name]:
                    clock, _ = self.trace_clock(self.pins[name][clock_pin], name)
                    ports = frozenset(self.clock_resets.get(clock, set()))
                self.macro_domain[(name, pin)] = (clock, ports)

    def asynchronous_of(self, name, trail):
        if name in self.asynchronous:
            return self.asynchronous[name]
        if name in trail:
            fail('reset loop through ' + ', '.join(trail))
        ports = set()
        for pin in self.clear_pins[name]:
            for kind, item in self.leaves(self.pins[name][pin]):
                if kind == 'port' and item in self.reset_ports:
                    ports.add(item)
                elif kind == 'cell' and self.cells[item].kind == 'register':
                    ports |= self.asynchronous_of(item, trail + [name])
                else:
                    fail('reset of %s reaches %s %s, not a reset port or synchronizer' % (name, kind, item))
            if not ports:
                fail('reset of %s reaches no reset port' % name)
        self.asynchronous[name] = frozenset(ports)
        return self.asynchronous[name]

    # -----------------------------------------------------------------------
    # Crossings
    # -----------------------------------------------------------------------

    def mask(self, ports):
        return sum(1 << self.reset_ports.index(port) for port in ports)

    def endpoints(self, net):
        """Register data pins, clock-gate enables and macro inputs on a net."""
        if net in self.constant:
            return
        for load, pin in self.loads.get(net, []):
            cell = self.cells[load]
            if load in self.tied:
                continue
            if cell.kind == 'register' and pin in self.data_pins[load]:
                yield 'register', load, pin
            elif cell.kind == 'clock_gate' and pin == cell.gate_pins['clock_gate_enable_pin'] and self.enable_live[load]:
                yield 'gate', load, pin
            elif cell.kind == 'macro' and pin not in cell.related.values():
                yield 'macro', load, pin

    def reader_domains(self, kind, load, pin):
        """(reader, clock, reset ports) of one endpoint."""
        if kind == 'register':
            return [(load, self.clock_port[load], self.domain[load])]
        if kind == 'gate':
            return [(register, self.clock_port[register], self.domain[register]) for register in self.gated[load]]
        clock, ports = self.macro_domain[(load, pin)]
        return [(load, clock, ports)]

    def crossings(self):
        """(destination, nets into it, reset) of every crossing."""
        everything = self.mask(self.reset_ports)
        live = [name for name in self.registers if name not in self.tied]

        # Resets whose registers reach each net
        arriving = defaultdict(int)
        for name in live:
            if self.asynchronous[name]:
                for net in self.output_nets(name):
                    arriving[net] |= self.mask(self.asynchronous[name])
        for name in self.order:
            for source, target in self.arcs[name]:
                arriving[target] |= arriving.get(source, 0)

        # Resets that some reader of each net lacks
        lacking = defaultdict(int)
        for net in list(self.loads):
            for endpoint in self.endpoints(net):
                for _, _, ports in self.reader_domains(*endpoint):
                    lacking[net] |= everything & ~self.mask(ports)
        for name in reversed(self.order):
            for source, target in self.arcs[name]:
                lacking[source] |= lacking.get(target, 0)
        self.lacking = lacking

        found = []
        for name in live:
            nets = [self.pins[name][pin] for pin in self.data_pins[name]]
            incoming = 0
            for net in nets:
                incoming |= arriving.get(net, 0)
            lacked = 0
            for net in self.output_nets(name):
                lacked |= lacking.get(net, 0)
            for port in self.reset_ports:
                bit = self.mask([port])
                if incoming & lacked & bit and port not in self.asynchronous[name]:
                    found.append((name, nets, port))
        for name in self.gates:
            if not self.enable_live[name]:
                continue
            net = self.pins[name].get(self.cells[name].gate_pins['clock_gate_enable_pin'])
            for port in self.reset_ports:
                bit = self.mask([port])
                if not arriving.get(net, 0) & bit:
                    continue
                for register in self.gated[name]:
                    lacked = 0
                    for output in self.output_nets(register):
                        lacked |= lacking.get(output, 0)
                    if lacked & bit and port not in self.asynchronous[register]:
                        found.append((name, [net], port))
                        break
        return found

    def sources(self, nets, port):
        result = set()
        for net in nets:
            for kind, item in self.leaves(net):
                if kind == 'cell' and self.cells[item].kind == 'register' and port in self.asynchronous[item]:
                    result.add(item)
        return result

    def readers(self, name, port):
        """Registers and macros outside the reset's domain that read a
        register, or the registers behind a clock gate, as (name, domain)."""
        if self.cells[name].kind == 'clock_gate':
            starts = [net for register in self.gated[name] if port not in self.asynchronous[register]
                      for net in self.output_nets(register)]
        else:
            starts = self.output_nets(name)
        bit = self.mask([port])
        seen = set(starts)
        stack = list(starts)
        result = set()
        while stack:
            net = stack.pop()
            for endpoint in self.endpoints(net):
                for reader, clock, ports in self.reader_domains(*endpoint):
                    if port not in ports:
                        result.add((reader, '%s %s' % (clock or 'unclocked', '+'.join(sorted(ports)) or 'no reset')))
            for target in self.fanout.get(net, []):
                if target not in seen and self.lacking.get(target, 0) & bit:
                    seen.add(target)
                    stack.append(target)
        return result


# ---------------------------------------------------------------------------
# Accepted paths
# ---------------------------------------------------------------------------

def register_name(instance):
    return instance.split('$', 1)[0]


def pattern(name):
    return re.sub(r'\[\d+\]$', '[*]', name)


def matcher(text):
    return re.compile('.*'.join(re.escape(part) for part in text.split('*')) + '$')


def read_accepted(path):
    if not Path(path).is_file():
        fail('no list of accepted paths ' + path)
    rows = []
    with open(path) as table:
        header = None
        for number, line in enumerate(table, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split('\t')
            if header is None:
                header = fields
                if header != ['source', 'destination', 'reason']:
                    fail('%s:%d: unexpected header %r' % (path, number, line))
                continue
            if len(fields) != 3 or not all(field.strip() for field in fields):
                fail('%s:%d: unparsed line %r' % (path, number, line))
            rows.append((number, fields[0], fields[1], matcher(fields[0]), matcher(fields[1])))
    return rows


def listing(names, limit=3):
    names = sorted(names)
    return ', '.join(names[:limit]) + (', ...' if len(names) > limit else '')


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--accepted', required=True)
    arguments = parser.parse_args()
    start = time.time()

    if not Path(arguments.design).is_file():
        fail('no design description ' + arguments.design)
    description = json.loads(Path(arguments.design).read_text())
    resets = [description['reset']] + description.get('more_resets', [])
    reset_ports = [reset['port'] for reset in resets]
    if any(reset.get('active') != 'low' for reset in resets):
        fail('only active-low resets are modelled')
    accepted = read_accepted(arguments.accepted)

    cells = read_cells(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cells, reset_ports)
    design.propagate()
    design.classify()
    design.domains()
    found = design.crossings()

    # Paths by source and destination register
    paths = defaultdict(lambda: {'resets': set(), 'readers': {}})
    for destination, nets, port in found:
        readers = design.readers(destination, port)
        for source in design.sources(nets, port):
            path = paths[(register_name(source), register_name(destination))]
            path['resets'].add(port)
            for reader, domain in readers:
                path['readers'][register_name(reader)] = domain

    # Groups by accepted line, or by bus where no line matches
    groups = defaultdict(lambda: {'resets': set(), 'domains': set(), 'readers': set()})
    used = set()
    for (source, destination), path in sorted(paths.items()):
        row = next((row for row in accepted if row[3].match(source) and row[4].match(destination)), None)
        if row:
            used.add(row[0])
            key = ('LISTED', row[1], row[2])
        else:
            key = ('FAULT', pattern(source), pattern(destination))
        group = groups[key]
        group['resets'] |= path['resets']
        group['domains'] |= set(path['readers'].values())
        group['readers'] |= {pattern(reader) for reader in path['readers']}

    spares = sum(1 for name in design.registers if name.startswith(SPARE_PREFIX) and name not in design.tied)
    print('reset_crossings: %s, %d registers (%d with a tied clock, %d spares in use), %d clock gates, %d macros' % (
        arguments.netlist, len(design.registers), len(design.tied), spares, len(design.gates), len(design.macros)))
    for port in reset_ports:
        counts = defaultdict(int)
        for name in design.registers:
            if port in design.domain[name] and name not in design.tied:
                counts[design.domain_origin[name]] += 1
        clocks = sorted(clock for clock, ports in design.clock_resets.items() if port in ports)
        print('reset_crossings: %-9s clock %-8s %5d registers by asynchronous clear, %4d by synchronous clear, '
              '%5d by clock' % (port, ','.join(clocks) or '-', counts['asynchronous'], counts['synchronous'],
                                counts['clock']))
    listed = 0
    for (verdict, source, destination), group in sorted(groups.items()):
        line = '%s -> %s  reset %s  read in %s (%s)' % (
            source, destination, '+'.join(sorted(group['resets'])), '; '.join(sorted(group['domains'])),
            listing(group['readers']))
        if verdict == 'FAULT':
            fault(line + ', not listed')
        else:
            listed += 1
            print('LISTED ' + line)
    for number, source, destination, _, _ in accepted:
        if number not in used:
            fault('%s -> %s, listed at %s:%d, matches no path' % (source, destination, arguments.accepted, number))

    for text in faults:
        print('FAULT ' + text)
    print('reset_crossings: %d paths in %d groups, %d groups listed, %.1f s' % (
        len(paths), len(groups), listed, time.time() - start))
    if faults:
        print('reset_crossings: %d faults' % len(faults))
        sys.exit(1)
    print('reset_crossings: every crossing is listed')


if __name__ == '__main__':
    main()
