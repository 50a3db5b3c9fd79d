#!/usr/bin/env python3
# ===========================================================================
# breakdown.py  Power, instance origin and area breakdown of a layout
# ===========================================================================
"""Usage:
  breakdown.py power     --instances TSV --report JSON --def DEF --lef LEF... [--json OUT]
  breakdown.py instances --netlist V --stage ORIGIN=DEF... --def DEF --lef LEF... [--json OUT]
  breakdown.py area      --def DEF --lef LEF... [--json OUT]
  breakdown.py compare   --before NAME=FOLDER --after NAME=FOLDER
"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

CLOCKS = ('clk', 'axi_clk', 'rd_clk')
TOLERANCE = 0.01

BUFFER = re.compile(r'sg13g2_buf_\d+$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')
CLOCK_GATE = re.compile(r'sg13g2_slgcp_\d+$')
REGISTER = re.compile(r'sg13g2_s?df\w*$|sg13g2_dl[hl]\w*$')
DECAP = re.compile(r'sg13g2_decap_\d+$')
FILL = re.compile(r'sg13g2_fill_\d+$')
DIODE = re.compile(r'sg13g2_antenna\w*$')


class Faults:
    def __init__(self):
        self.count = 0

    def add(self, message):
        self.count += 1
        print('FAULT ' + message, file=sys.stderr, flush=True)

    def stop(self):
        if self.count:
            sys.exit(f'breakdown: {self.count} faults, no figures written')


faults = Faults()


def plain(name):
    return name.replace('\\', '')


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else '(top)'


def open_input(path, what):
    if not os.path.isfile(path):
        faults.add(f'{what} {path}: missing')
        return None
    return open(path)


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        lef = open_input(path, 'LEF')
        if lef is None:
            continue
        macro = pin = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    macro = {'class': '', 'width': None, 'height': None, 'pins': {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None and not macro['class']:
                    macro['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif words[0] == 'SIZE' and len(words) >= 4:
                    macro['width'], macro['height'] = float(words[1]), float(words[3])
                elif words[0] == 'PIN' and len(words) > 1:
                    pin = words[1]
                    macro['pins'][pin] = 'INPUT'
                elif words[0] == 'DIRECTION' and pin is not None:
                    macro['pins'][pin] = words[1]
                elif words[0] == 'USE' and pin is not None and words[1] in ('POWER', 'GROUND'):
                    del macro['pins'][pin]
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in masters.items():
        if macro['width'] is None:
            faults.add(f'LEF macro {name}: no SIZE')
    if paths and not masters:
        faults.add('LEF: no macro read from ' + ' '.join(paths))
    return masters


def area_of(masters, master):
    entry = masters[master]
    return entry['width'] * entry['height']


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}


def read_components(path, masters=None):
    """Instances of a DEF and their masters, without its nets."""
    layout = Layout()
    source = open_input(path, 'DEF')
    if source is None:
        return None
    declared = None
    ended = False
    with source:
        for number, line in enumerate(source, 1):
            if line.startswith('COMPONENTS '):
                declared = int(line.split()[1])
                continue
            if declared is None:
                continue
            if line.startswith('END COMPONENTS'):
                ended = True
                break
            words = line.split()
            if not words or words[0] != '-':
                continue
            if len(words) < 3:
                faults.add(f'{path} line {number}: cannot parse component "{line.strip()}"')
                continue
            layout.components[plain(words[1])] = words[2]
    if declared is None or not ended:
        faults.add(f'{path}: no complete COMPONENTS section')
    elif declared != len(layout.components):
        faults.add(f'{path}: {len(layout.components)} components read, {declared} declared')
    if masters is not None:
        check_masters(path, layout, masters)
    return layout


def check_masters(path, layout, masters):
    unknown = defaultdict(list)
    for name, master in layout.components.items():
        if master not in masters:
            unknown[master].append(name)
    for master, names in sorted(unknown.items()):
        faults.add(f'{path}: unknown cell master {master} ({len(names)} instances, first {names[0]})')


def read_layout(path, masters):
    """Instances, ports and net connections of a DEF."""
    layout = read_components(path, masters)
    if layout is None:
        return None
    section = None
    declared = {}
    net = None
    open_net = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith('PINS ') or line.startswith('NETS '):
                section = line.split()[0]
                declared[section] = int(line.split()[1])
                continue
            if line.startswith('END PINS') or line.startswith('END NETS'):
                section = None
                continue
            if section is None:
                continue
            words = line.split()
            if not words:
                continue
            if section == 'PINS':
                if words[0] == '-':
                    if '+' not in words or 'NET' not in words:
                        faults.add(f'{path} line {number}: cannot parse pin "{line.strip()}"')
                        continue
                    port = plain(words[1])
                    net_name = plain(words[words.index('NET') + 1])
                    direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
                    layout.ports[port] = (net_name, direction)
                continue

            # Nets: connections come before the first '+' and may wrap
            if words[0] == '-':
                if len(words) < 2:
                    faults.add(f'{path} line {number}: cannot parse net "{line.strip()}"')
                    continue
                net = []
                layout.nets[plain(words[1])] = net
                words = words[2:]
                open_net = True
            if not open_net:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ('+', ';'):
                    open_net = False
                    break
                if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                    net.append((plain(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                faults.add(f'{path} line {number}: cannot parse net connection "{line.strip()}"')
                open_net = False
                break
    for section in ('PINS', 'NETS'):
        if section not in declared:
            faults.add(f'{path}: no {section} section')
    if 'NETS' in declared and declared['NETS'] != len(layout.nets):
        faults.add(f'{path}: {len(layout.nets)} nets read, {declared["NETS"]} declared')
    if 'PINS' in declared and declared['PINS'] != len(layout.ports):
        faults.add(f'{path}: {len(layout.ports)} pins read, {declared["PINS"]} declared')
    for net in layout.nets.values():
        for instance, pin in net:
            if instance != 'PIN' and instance not in layout.components:
                faults.add(f'{path}: net connection to unknown instance {instance}')
    return layout


# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

def is_spare(name):
    return name.startswith('spare_')


def is_spare_tie(name):
    return re.match(r'spare_\d+_tie_\d+$', name) is not None


def physical_kind(name, master, masters):
    """decap, fill or diode for cells that hold no logic, else None."""
    if DECAP.match(master):
        return 'decap'
    if FILL.match(master):
        return 'fill'
    if DIODE.match(master):
        return 'diode'
    if 'SPACER' in masters[master]['class']:
        return 'fill'
    return None


def is_macro(master, masters):
    return masters[master]['class'].startswith('BLOCK')


def spares_in_use(layout, masters):
    """Spare gates and registers whose output reaches a load."""
    used = set()
    for connections in layout.nets.values():
        driver = None
        loads = 0
        for instance, pin in connections:
            if instance == 'PIN':
                loads += 1
            elif masters[layout.components[instance]]['pins'].get(pin) == 'OUTPUT':
                driver = instance
            else:
                loads += 1
        if driver and loads and is_spare(driver) and not is_spare_tie(driver):
            used.add(driver)
    return used


def classify(layout, masters, network):
    """Kind of every instance, each in exactly one."""
    used = spares_in_use(layout, masters)
    kinds = {}
    for name, master in layout.components.items():
        if name in network.clock:
            kinds[name] = 'clock gate' if network.level[name] == 'gate' else 'clock buffer'
        elif is_macro(master, masters):
            kinds[name] = 'macro'
        elif is_spare_tie(name):
            kinds[name] = 'spare tie'
        elif name in used:
            kinds[name] = 'spare in use'
        elif is_spare(name):
            kinds[name] = 'spare'
        elif physical_kind(name, master, masters):
            kinds[name] = physical_kind(name, master, masters)
        elif REGISTER.match(master):
            kinds[name] = 'register'
        elif re.match(r'hold\d+$', name):
            kinds[name] = 'hold'
        else:
            kinds[name] = 'logic'
    return kinds


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

class ClockNetwork:
    def __init__(self):
        self.clock = {}
        self.level = {}
        self.sinks = Counter()
        self.notes = []


def clock_level(name, clock_name, depth):
    if re.match(re.escape(clock_name) + r'_trunk_\d+$', name):
        return 'trunk'
    if re.match(re.escape(clock_name) + r'_tap_\d+_pad_\d+$', name):
        return 'pad'
    if re.match(re.escape(clock_name) + r'_tap_\d+$', name):
        return 'tap'
    return depth


def trace_clocks(layout, masters, clock_names):
    """Buffers and gates from each clock port, with clock and level."""
    network = ClockNetwork()
    pins_of = defaultdict(dict)
    for net_name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != 'PIN':
                pins_of[instance][pin] = net_name
    port_net = {port: net for port, (net, _) in layout.ports.items()}

    for clock_name in clock_names:
        if clock_name not in port_net:
            faults.add(f'clock port {clock_name}: not in the layout')
            continue

        # A tap restarts the depth, so that tree levels count below it.
        queue = deque([(port_net[clock_name], 0)])
        seen_nets = set()
        while queue:
            net_name, depth = queue.popleft()
            if net_name in seen_nets:
                network.notes.append(f'clock {clock_name}: net {net_name} reached twice, a loop')
                continue
            seen_nets.add(net_name)
            for instance, pin in layout.nets.get(net_name, ()):
                if instance == 'PIN':
                    continue
                master = layout.components[instance]
                direction = masters[master]['pins'].get(pin)
                if direction is None:
                    faults.add(f'{instance} ({master}): pin {pin} not in the LEF')
                    continue
                if direction != 'INPUT':
                    continue
                output = None
                if BUFFER.match(master) or INVERTER.match(master):
                    output = 'X' if BUFFER.match(master) else 'Y'
                elif CLOCK_GATE.match(master) and pin == 'CLK':
                    output = 'GCLK'
                elif REGISTER.match(master) and pin == 'CLK':
                    network.sinks[(clock_name, 'registers')] += 1
                    continue
                elif is_macro(master, masters) and 'CLK' in pin:
                    network.sinks[(clock_name, 'macro pins')] += 1
                    continue
                else:
                    network.notes.append(f'clock {clock_name} reaches {instance}/{pin} ({master}), '
                                         'not traced further')
                    continue
                if instance in network.clock:
                    faults.add(f'{instance}: reached from {network.clock[instance]} and {clock_name}')
                    continue
                level = clock_level(instance, clock_name, depth + 1)
                network.clock[instance] = clock_name
                network.level[instance] = 'gate' if output == 'GCLK' else level
                next_depth = 0 if level == 'tap' else (depth if level in ('trunk', 'pad') else depth + 1)
                next_net = pins_of[instance].get(output)
                if next_net is not None:
                    queue.append((next_net, next_depth))

    # Tree cells by name that the trace did not reach
    for name, master in layout.components.items():
        if name in network.clock:
            continue
        if re.match(r'(clkbuf_|clkload)', name) or re.match(r'(%s)_(trunk|tap)_' % '|'.join(clock_names), name):
            network.notes.append(f'{name} ({master}) is named as a clock tree cell but no clock reaches it')
    return network


def level_order(level):
    if isinstance(level, int):
        return 2 + level
    return {'trunk': 0, 'pad': 1, 'tap': 2, 'gate': 1000}[level]


def level_title(level):
    titles = {'trunk': 'trunk repeaters', 'pad': 'balance pads', 'tap': 'taps', 'gate': 'clock gates'}
    return titles.get(level, f'tree level {level}')


def master_list(counter):
    return ', '.join(f'{master.replace("sg13g2_", "")} x{count}'
                     for master, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def simple_table(title, columns, rows):
    """reStructuredText simple table, numbers to the right."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(columns[index])] + [len(row[index]) for row in text]) for index in range(len(columns))]
    numeric = [all(re.match(r'[-+]?[\d.]+%?$', row[index]) for row in text) for index in range(len(columns))]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        parts = []
        for index, cell in enumerate(cells):
            parts.append(cell.rjust(widths[index]) if numeric[index] else cell.ljust(widths[index]))
        return '  '.join(parts).rstrip()

    lines = [title, '', rule, line(columns), rule]
    lines += [line(row) for row in text]
    lines += [rule, '']
    return '\n'.join(lines)


def milliwatts(watts):
    return f'{watts * 1e3 + 0.0:.3f}'.replace('-0.000', '0.000')


def microwatts(watts):
    return f'{watts * 1e6 + 0.0:.2f}'.replace('-0.00', '0.00')


def power_fields(values):
    internal, switching, leakage, total = values
    return [milliwatts(internal), milliwatts(switching), microwatts(leakage), milliwatts(total)]


def write_json(path, report):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, 'w') as out:
            json.dump(report, out, indent=1)


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

POWER_COLUMNS = ('internal_w', 'switching_w', 'leakage_w', 'total_w')


def read_power_table(path):
    source = open_input(path, 'power table')
    if source is None:
        return None
    table = {}
    with source:
        header = source.readline().rstrip('\n').split('\t')
        expected = ['instance', 'cell'] + list(POWER_COLUMNS)
        if header != expected:
            faults.add(f'{path} line 1: header is not {" ".join(expected)}')
            return None
        for number, line in enumerate(source, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                faults.add(f'{path} line {number}: cannot parse "{line.strip()}"')
                continue
            if fields[0] in table:
                faults.add(f'{path} line {number}: {fields[0]} listed twice')
            table[fields[0]] = (fields[1], values)
    if not table:
        faults.add(f'{path}: no instances')
    return table


def read_figures(path, keys):
    source = open_input(path, 'sign-off report')
    if source is None:
        return None
    with source:
        try:
            figures = json.load(source).get('figures', {})
        except ValueError as error:
            faults.add(f'{path}: cannot parse ({error})')
            return None
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            faults.add(f'{path}: no figure {key}')
    return figures


def add_power(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += values[index]


def assign_units(layout, masters, network, excluded):
    """Unit of each logic cell: that of the nearest register, gate or
    macro that it feeds, searched backwards from all at once."""
    drivers = {}
    for net_name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == 'PIN':
                continue
            if masters[layout.components[instance]]['pins'].get(pin) == 'OUTPUT':
                drivers[net_name] = instance
    inputs_of = defaultdict(list)
    for net_name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != 'PIN' and masters[layout.components[instance]]['pins'].get(pin) == 'INPUT':
                inputs_of[instance].append(net_name)

    owner = {}
    anchors = set()
    queue = deque()
    for name in sorted(layout.components):
        master = layout.components[name]
        if name in excluded:
            continue
        if REGISTER.match(master) or CLOCK_GATE.match(master) or is_macro(master, masters):
            owner[name] = '(spares in use)' if is_spare(name) else unit_of(name)
            anchors.add(name)
            queue.append(name)
    for port, (net_name, direction) in sorted(layout.ports.items()):
        driver = drivers.get(net_name)
        if direction == 'OUTPUT' and driver and driver not in owner and driver not in excluded:
            owner[driver] = '(ports)'
            queue.append(driver)
    while queue:
        name = queue.popleft()
        for net_name in inputs_of[name]:
            driver = drivers.get(net_name)
            if driver is None or driver in owner or driver in excluded or driver in network.clock:
                continue
            owner[driver] = owner[name]
            queue.append(driver)
    return owner


def power_report(arguments):
    masters = read_lef(arguments.lef)
    figures = read_figures(arguments.report, ('power_mw', 'clock_power_mw', 'leakage_power_mw'))
    layout = read_layout(arguments.def_file, masters)
    faults.stop()

    # A fault of the table stops the run only once the sums are checked,
    # so that one run names them all.
    table = read_power_table(arguments.instances)
    if table is None:
        faults.stop()
    for name, master in layout.components.items():
        if name not in table:
            faults.add(f'{name} ({master}): in the layout, not in the power table')
        elif table[name][0] != master:
            faults.add(f'{name}: {table[name][0]} in the power table, {master} in the layout')
    for name in table:
        if name not in layout.components:
            faults.add(f'{name}: in the power table, not in the layout')
    network = trace_clocks(layout, masters, arguments.clock)

    # Groups
    kinds = classify(layout, masters, network)
    excluded = {name for name, kind in kinds.items() if kind in ('spare', 'spare tie', 'decap', 'fill', 'diode')}
    owner = assign_units(layout, masters, network, excluded)
    groups = {}
    clock_rows = {}
    clock_masters = defaultdict(Counter)
    registers = {}
    logic = {}
    macros = {}
    for name, master in sorted(layout.components.items()):
        if name not in table:
            continue
        values = table[name][1]
        kind = kinds[name]
        if kind in ('clock buffer', 'clock gate'):
            group = 'clock network'
            key = (network.clock[name], network.level[name])
            add_power(clock_rows, key, values)
            clock_masters[key][master] += 1
        elif kind == 'macro':
            group = 'SRAM macros'
            add_power(macros, name, values)
        elif kind == 'spare in use':
            group = 'spare cells in use'
        elif kind in ('spare', 'spare tie'):
            group = 'idle spare and tie cells'
        elif kind in ('decap', 'fill', 'diode'):
            group = 'decap, fill and diodes'
        elif kind == 'register':
            group = 'registers'
            add_power(registers, unit_of(name), values)
        else:
            group = 'combinational'
            add_power(logic, owner.get(name, '(unread)'), values)
        add_power(groups, group, values)

    total = [sum(values[index] for _, values in table.values()) for index in range(4)]
    clock_sum = groups['clock network'][4] if 'clock network' in groups else 0.0
    signoff_clock = figures['clock_power_mw'] / 1e3
    difference = (clock_sum - signoff_clock) / signoff_clock
    if abs(difference) > TOLERANCE:
        faults.add(f'clock network {clock_sum * 1e3:.3f} mW, sign-off clock_power_mw '
                   f'{signoff_clock * 1e3:.3f} mW, {difference * 100:+.2f}% (limit 1%)')
    signoff_total = figures['power_mw'] / 1e3
    total_difference = (total[3] - signoff_total) / signoff_total
    if abs(total_difference) > TOLERANCE:
        faults.add(f'power table total {total[3] * 1e3:.3f} mW, sign-off power_mw '
                   f'{signoff_total * 1e3:.3f} mW, {total_difference * 100:+.2f}%')
    signoff_leakage = figures['leakage_power_mw'] / 1e3
    leakage_difference = (total[2] - signoff_leakage) / signoff_leakage
    if abs(leakage_difference) > TOLERANCE:
        faults.add(f'power table leakage {total[2] * 1e3:.4f} mW, sign-off leakage_power_mw '
                   f'{signoff_leakage * 1e3:.4f} mW, {leakage_difference * 100:+.2f}%')
    faults.stop()

    report = {'tables': []}
    text = []

    def emit(title, columns, rows, key_columns, compare):
        text.append(simple_table(title, columns, rows))
        report['tables'].append({'title': title, 'columns': list(columns), 'rows': rows,
                                 'keys': key_columns, 'compare': compare})

    # Groups
    columns = ('Group', 'Cells', 'Internal mW', 'Switching mW', 'Leakage uW', 'Total mW', 'Share %')
    order = ('clock network', 'registers', 'combinational', 'SRAM macros', 'spare cells in use',
             'idle spare and tie cells', 'decap, fill and diodes')
    rows = []
    for group in order:
        if group in groups:
            count, *values = groups[group]
            rows.append([group, count] + power_fields(values) + [f'{values[3] / total[3] * 100:.1f}'])
    rows.append(['total', len(table)] + power_fields(total) + ['100.0'])
    emit('Power by group, typical corner', columns, rows, 1, ['Cells', 'Total mW'])

    # Clock network
    columns = ('Clock', 'Level', 'Cells', 'Masters', 'Internal mW', 'Switching mW', 'Total mW')
    rows = []
    for clock_name in arguments.clock:
        keys = sorted((key for key in clock_rows if key[0] == clock_name), key=lambda key: level_order(key[1]))
        subtotal = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            count, internal, switching, leakage, power = clock_rows[key]
            rows.append([clock_name, level_title(key[1]), count, master_list(clock_masters[key]),
                         milliwatts(internal), milliwatts(switching), milliwatts(power)])
            subtotal = [a + b for a, b in zip(subtotal, clock_rows[key])]
        rows.append([clock_name, 'all', subtotal[0], '.', milliwatts(subtotal[1]), milliwatts(subtotal[2]),
                     milliwatts(subtotal[4])])
    count, internal, switching, leakage, power = groups['clock network']
    rows.append(['all', 'all', count, '.', milliwatts(internal), milliwatts(switching), milliwatts(power)])
    emit('Clock network by clock and level', columns, rows, 2, ['Cells', 'Total mW'])

    columns = ('Clock', 'Registers', 'Macro clock pins')
    rows = [[clock_name, network.sinks[(clock_name, 'registers')], network.sinks[(clock_name, 'macro pins')]]
            for clock_name in arguments.clock]
    emit('Clock sinks', columns, rows, 1, ['Registers', 'Macro clock pins'])

    # Registers, logic, macros
    def unit_rows(sums):
        rows = []
        for unit in sorted(sums, key=lambda unit: -sums[unit][4]):
            count, *values = sums[unit]
            rows.append([unit, count] + power_fields(values))
        count = sum(entry[0] for entry in sums.values())
        rows.append(['total', count] + power_fields([sum(entry[index] for entry in sums.values())
                                                     for index in range(1, 5)]))
        return rows

    columns = ('Unit', 'Cells', 'Internal mW', 'Switching mW', 'Leakage uW', 'Total mW')
    emit('Registers by unit', columns, unit_rows(registers), 1, ['Cells', 'Total mW'])
    emit('Combinational cells by unit', columns, unit_rows(logic), 1, ['Cells', 'Total mW'])

    columns = ('Macro', 'Master', 'Internal mW', 'Switching mW', 'Leakage uW', 'Total mW')
    rows = []
    for name in sorted(macros):
        count, *values = macros[name]
        rows.append([name, layout.components[name]] + power_fields(values))
    rows.append(['total', '.'] + power_fields([sum(entry[index] for entry in macros.values())
                                               for index in range(1, 5)]))
    emit('SRAM macros', columns, rows, 1, ['Total mW'])

    columns = ('Group', 'Cells', 'Leakage uW')
    rows = [[group, groups[group][0], microwatts(groups[group][3])] for group in order if group in groups]
    rows.append(['total', len(table), microwatts(total[2])])
    emit('Leakage by group', columns, rows, 1, ['Leakage uW'])

    # Checks and notes
    text.append(f'CHECK clock network {clock_sum * 1e3:.3f} mW, sign-off clock_power_mw '
                f'{signoff_clock * 1e3:.3f} mW, {difference * 100:+.3f}% (limit 1%)')
    text.append(f'CHECK power table total {total[3] * 1e3:.3f} mW, sign-off power_mw '
                f'{signoff_total * 1e3:.3f} mW, {total_difference * 100:+.3f}%')
    text.append(f'CHECK power table leakage {total[2] * 1e3:.4f} mW, sign-off leakage_power_mw '
                f'{signoff_leakage * 1e3:.4f} mW, {leakage_difference * 100:+.3f}%')
    text += ['NOTE ' + note for note in network.notes]
    report['notes'] = network.notes
    print('\n'.join(text))
    write_json(arguments.json, report)


# ---------------------------------------------------------------------------
# Instances by origin
# ---------------------------------------------------------------------------

ORIGINS = (
    ('synthesis', 'synthesis'),
    ('floorplan', 'floorplan'),
    ('scan', 'scan swap and stitch'),
    ('grid', 'power grid'),
    ('placement', 'placement repair'),
    ('ports', 'port buffers'),
    ('spares', 'spare cells'),
    ('spare_ties', 'spare tie cells'),
    ('tree', 'clock tree'),
    ('tree_repair', 'tree repair'),
    ('global_route', 'global-route repair'),
    ('hold', 'hold cells'),
    ('detail_route', 'detailed-route repair'),
    ('route_eco', 'route-ECO repair'),
    ('finish', 'finishing'),
    ('eco', 'ECO'),
    ('metal', 'metal change'),
    ('diodes', 'antenna diodes'),
    ('decap', 'decap'),
    ('fill', 'fill'),
    ('macros', 'SRAM macros'),
)
ORIGIN_TITLE = dict(ORIGINS)
STAGE_ORIGINS = {'floorplan', 'scan', 'grid', 'placement', 'spares', 'tree', 'tree_repair', 'global_route',
                 'detail_route', 'route_eco', 'finish', 'eco', 'metal'}
PORT_BUFFER = re.compile(r'(input\d+|output\d+|port_buffer\d+|port_\w+)$')


def read_netlist_names(path):
    source = open_input(path, 'netlist')
    if source is None:
        return None
    with source:
        text = source.read()
    body = re.search(r'\bmodule\b.*?;(.*)\bendmodule\b', text, re.S)
    if not body:
        faults.add(f'{path}: no module')
        return None
    names = {}
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    for master, name in pattern.findall(body.group(1)):
        if master not in keywords:
            names[plain(name)] = master
    if not names:
        faults.add(f'{path}: no instances')
    return names


def stage_label(path):
    folder, name = os.path.split(os.path.abspath(path))
    return os.path.basename(folder) + '/' + re.sub(r'\.(def|v)$', '', name)


def origin_by_name(name, master, masters, stage_origin):
    if is_spare_tie(name):
        return 'spare_ties'
    if is_spare(name):
        return 'spares'
    if re.match(r'hold\d+$', name):
        return 'hold'
    kind = physical_kind(name, master, masters)
    if kind == 'diode' or name.startswith('ANTENNA_'):
        return 'diodes'
    if kind in ('decap', 'fill'):
        return kind
    if is_macro(master, masters):
        return 'macros'
    if PORT_BUFFER.match(name) and stage_origin in ('placement', 'tree', 'eco'):
        return 'ports'
    return stage_origin


def instances_report(arguments):
    masters = read_lef(arguments.lef)
    netlist = read_netlist_names(arguments.netlist)
    stages = []
    for entry in arguments.stage:
        if '=' not in entry:
            faults.add(f'stage {entry}: not ORIGIN=DEF')
            continue
        origin, path = entry.split('=', 1)
        if origin not in STAGE_ORIGINS:
            faults.add(f'stage {entry}: origin {origin} is not one of {", ".join(sorted(STAGE_ORIGINS))}')
            continue
        stages.append((origin, path, read_components(path, masters)))
    final = read_components(arguments.def_file, masters)
    faults.stop()

    stages.append((arguments.final_origin, arguments.def_file, final))
    present = [('synthesis', arguments.netlist, set(netlist))]
    present += [(origin, path, set(layout.components)) for origin, path, layout in stages]

    labels = [stage_label(path) for _, path, _ in present]
    rank = {label: index for index, label in enumerate(labels)}

    # Origin: the first stage of the last unbroken run that holds the
    # instance up to the final layout
    origin_of = {}
    stage_of = {}
    ambiguous = Counter()
    for name, master in final.components.items():
        first = len(present) - 1
        while first > 0 and name in present[first - 1][2]:
            first -= 1
        stage_origin = present[first][0]
        stage_of[name] = labels[first]
        origin_of[name] = origin_by_name(name, master, masters, stage_origin)
        if origin_of[name] == stage_origin and any(name in present[index][2] for index in range(first - 1)):
            ambiguous[labels[first]] += 1

    # Stage changes for the notes
    notes = []
    for index in range(1, len(present)):
        before = present[index - 1][2]
        origin, _, now = present[index]
        added = len(now - before)
        removed = len(before - now)
        notes.append(f'{labels[index]} ({origin}): {added} added, {removed} removed')
    for stage, count in sorted(ambiguous.items()):
        notes.append(f'{count} instances first seen again in {stage} stood in an earlier stage, '
                     'were removed and came back under the same name, so their origin is uncertain')
    swapped = 0
    for index in range(1, len(stages) + 1):
        if present[index][0] != 'scan':
            continue
        previous = stages[index - 2][2].components if index >= 2 else netlist
        current = stages[index - 1][2].components
        swapped += sum(1 for name, master in current.items() if name in previous and previous[name] != master)
    notes.append(f'{swapped} instances changed master at the scan stages, and keep the synthesis origin')
    by_stage = defaultdict(Counter)
    for name, origin in origin_of.items():
        by_stage[origin][stage_of[name]] += 1

    counts = Counter(origin_of.values())
    areas = defaultdict(float)
    for name, origin in origin_of.items():
        areas[origin] += area_of(masters, final.components[name])

    columns = ('Origin', 'Instances', 'Cell area um2', 'First seen in')
    rows = []
    for origin, title in ORIGINS:
        if origin in counts or origin not in STAGE_ORIGINS or origin in {entry[0] for entry in present}:
            seen = ', '.join(f'{stage} {count}' if len(by_stage[origin]) > 1 else stage
                             for stage, count in sorted(by_stage[origin].items(), key=lambda item: rank[item[0]]))
            rows.append([title, counts[origin], f'{areas[origin]:.1f}', seen or '.'])
    rows.append(['total', len(origin_of), f'{sum(areas.values()):.1f}', '.'])
    report = {'tables': [{'title': 'Instances by origin', 'columns': list(columns), 'rows': rows, 'keys': 1,
                          'compare': ['Instances', 'Cell area um2']}], 'notes': notes}
    print(simple_table('Instances by origin', columns, rows))
    print('\n'.join('NOTE ' + note for note in notes))
    write_json(arguments.json, report)


# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

def area_report(arguments):
    masters = read_lef(arguments.lef)
    faults.stop()
    layout = read_layout(arguments.def_file, masters)
    faults.stop()
    network = trace_clocks(layout, masters, arguments.clock)
    faults.stop()

    kinds = classify(layout, masters, network)
    groups = defaultdict(lambda: [0, 0.0])
    clock_cells = defaultdict(lambda: [0, 0.0])
    for name, master in layout.components.items():
        area = area_of(masters, master)
        kind = kinds[name]
        groups[kind][0] += 1
        groups[kind][1] += area
        if kind in ('clock buffer', 'clock gate'):
            clock_cells[(kind, master)][0] += 1
            clock_cells[(kind, master)][1] += area

    columns = ('Group', 'Cells', 'Area um2')
    counted_kinds = (('register', 'registers'), ('clock buffer', 'clock buffers'), ('clock gate', 'clock gates'),
                     ('hold', 'hold cells'), ('diode', 'antenna diodes'), ('logic', 'other logic'))
    other_kinds = (('spare in use', 'spare cells in use'), ('spare', 'idle spare cells'),
                   ('spare tie', 'spare tie cells'), ('decap', 'decap'), ('fill', 'fill'), ('macro', 'SRAM macros'))
    rows = []
    counted = [0, 0.0]
    for kind, title in counted_kinds:
        if kind in groups:
            rows.append([title, groups[kind][0], f'{groups[kind][1]:.1f}'])
            counted = [counted[0] + groups[kind][0], counted[1] + groups[kind][1]]
    rows.append(['standard cells', counted[0], f'{counted[1]:.1f}'])
    for kind, title in other_kinds:
        if kind in groups:
            rows.append([title + ' (not counted)', groups[kind][0], f'{groups[kind][1]:.1f}'])
    tables = [{'title': 'Standard-cell area', 'columns': list(columns), 'rows': rows, 'keys': 1,
               'compare': ['Cells', 'Area um2']}]

    columns = ('Kind', 'Master', 'Cells', 'Area um2')
    rows = []
    for (kind, master) in sorted(clock_cells, key=lambda key: (key[0], -clock_cells[key][0], key[1])):
        count, area = clock_cells[(kind, master)]
        rows.append([kind, master, count, f'{area:.1f}'])
    rows.append(['total', '.', sum(entry[0] for entry in clock_cells.values()),
                 f'{sum(entry[1] for entry in clock_cells.values()):.1f}'])
    tables.append({'title': 'Clock network cells by master', 'columns': list(columns), 'rows': rows, 'keys': 2,
                   'compare': ['Cells', 'Area um2']})

    for table in tables:
        print(simple_table(table['title'], table['columns'], table['rows']))
    print('\n'.join('NOTE ' + note for note in network.notes))
    write_json(arguments.json, {'tables': tables, 'notes': network.notes})


# ---------------------------------------------------------------------------
# Two revisions side by side
# ---------------------------------------------------------------------------

def compare_report(arguments):
    sides = []
    for entry in (arguments.before, arguments.after):
        if '=' not in entry:
            faults.add(f'{entry}: not NAME=FOLDER')
            continue
        name, folder = entry.split('=', 1)
        reports = {}
        for report in ('power', 'instances', 'area'):
            source = open_input(os.path.join(folder, report + '.json'), 'breakdown')
            if source is None:
                continue
            with source:
                try:
                    reports[report] = json.load(source)
                except ValueError as error:
                    faults.add(f'{folder}/{report}.json: cannot parse ({error})')
        sides.append((name, reports))
    faults.stop()

    (before_name, before), (after_name, after) = sides
    for report in ('power', 'instances', 'area'):
        after_tables = {table['title']: table for table in after[report]['tables']}
        for table in before[report]['tables']:
            if table['title'] not in after_tables:
                faults.add(f'{report}: table "{table["title"]}" only in {before_name}')
                continue
            other = after_tables[table['title']]
            keys = table['keys']
            picked = [table['columns'].index(column) for column in table['compare']]

            def rows_of(source):
                return {tuple(str(cell) for cell in row[:keys]): row for row in source['rows']}

            first, second = rows_of(table), rows_of(other)
            # Rows of the second revision alone go after their neighbour
            order = list(first)
            previous = None
            for key in second:
                if key not in order:
                    order.insert(order.index(previous) + 1 if previous else 0, key)
                previous = key
            columns = list(table['columns'][:keys])
            for index in picked:
                column = table['columns'][index]
                columns += [f'{column} {before_name}', f'{column} {after_name}', 'Change']
            rows = []
            for key in order:
                row = list(key)
                for index in picked:
                    values = []
                    for side in (first, second):
                        values.append(side[key][index] if key in side else '.')
                    try:
                        change = float(values[1]) - float(values[0])
                        decimals = max(len(str(value).split('.')[1]) if '.' in str(value) else 0
                                       for value in values)
                        change_text = f'{change:+.{decimals}f}'
                    except ValueError:
                        change_text = '.'
                    row += values + [change_text]
                rows.append(row)
            print(simple_table(f'{table["title"]}, {before_name} and {after_name}', columns, rows))
    faults.stop()
    print("'.' marks a row that one revision does not have.")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    power = commands.add_parser('power')
    power.add_argument('--instances', required=True)
    power.add_argument('--report', required=True)
    power.add_argument('--def', dest='def_file', required=True)
    power.add_argument('--lef', nargs='+', required=True)
    power.add_argument('--clock', nargs='+', default=list(CLOCKS))
    power.add_argument('--json')

    instances = commands.add_parser('instances')
    instances.add_argument('--netlist', required=True)
    instances.add_argument('--stage', nargs='+', required=True)
    instances.add_argument('--def', dest='def_file', required=True)
    instances.add_argument('--final-origin', default='metal')
    instances.add_argument('--lef', nargs='+', required=True)
    instances.add_argument('--json')

    area = commands.add_parser('area')
    area.add_argument('--def', dest='def_file', required=True)
    area.add_argument('--lef', nargs='+', required=True)
    area.add_argument('--clock', nargs='+', default=list(CLOCKS))
    area.add_argument('--json')

    compare = commands.add_parser('compare')
    compare.add_argument('--before', required=True)
    compare.add_argument('--after', required=True)

    arguments = parser.parse_args()
    {'power': power_report, 'instances': instances_report, 'area': area_report,
     'compare': compare_report}[arguments.command](arguments)
    faults.stop()


if __name__ == '__main__':
    main()
