#!/usr/bin/env python3
# ===========================================================================
# spare_reach.py  Delay of a detour through a spare cell
# ===========================================================================
"""Usage: spare_reach.py --liberty LIB --budget NS [--detour F] [--spread UM]

Prints, for distances from a logic cell to its spare cluster, the delay that
the distance adds when a spare is wired into a path, at the corner of the
Liberty file, for the worst pair of driver, spare and edge, and the largest
distance within the budget. The path's driver sends a wire to the spare,
and the spare sends one back to the path's load; both wires are the detour
factor times the Manhattan distance plus the cluster's spread. The spare's
own delay, with no wire, is the change's logic and is printed apart.
"""

import argparse
import bisect
import re
import sys

# Signal wire of the platform's estimate: kOhm and pF per um
WIRE_RES = 2.07259e-3
WIRE_CAP = 1.73072e-4

DRIVERS = ['sg13g2_nand2_1', 'sg13g2_inv_1', 'sg13g2_o21ai_1', 'sg13g2_a22oi_1', 'sg13g2_nor2_1', 'sg13g2_xnor2_1']
SPARES = ['sg13g2_inv_2', 'sg13g2_nand2_2', 'sg13g2_nor2_2', 'sg13g2_o21ai_1', 'sg13g2_a22oi_1', 'sg13g2_xnor2_1',
          'sg13g2_mux2_2', 'sg13g2_buf_2']
LOAD = 'sg13g2_nand2_1'

# The path as it was: its driver's own load and the slew at its load
ORIGINAL_LOAD = 0.005
INPUT_SLEW = 0.2


def fail(message):
    print('spare_reach: %s' % message)
    sys.exit(1)


class Table:
    def __init__(self, slews, loads, values):
        self.slews, self.loads, self.values = slews, loads, values

    def at(self, slew, load):
        def span(axis, value):
            index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        i, u = span(self.slews, slew)
        j, v = span(self.loads, load)
        row0 = self.values[i][j] * (1 - v) + self.values[i][j + 1] * v
        row1 = self.values[i + 1][j] * (1 - v) + self.values[i + 1][j + 1] * v
        return row0 * (1 - u) + row1 * u


def block(text, start):
    """The text between the brace after start and its match."""
    open_at = text.index('{', start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail('unbalanced braces after offset %d' % start)


def numbers(text):
    return [float(value) for value in re.split(r'[,\s\\]+', text.strip()) if value]


def parse_table(text, name):
    match = re.search(r'\b%s\s*\(\s*\w+\s*\)\s*\{' % name, text)
    if not match:
        return None
    body = block(text, match.start())
    slews = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
    loads = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
    rows = re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))
    values = [numbers(row) for row in rows]
    if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
        fail('%s table of unexpected shape' % name)
    return Table(slews, loads, values)


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            fail('cell %s not in %s' % (name, path))
        body = block(text, match.start())
        pins = {}
        arcs = []
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin_match.start())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body).group(1)
            if direction == 'input':
                pins[pin_match.group(1)] = float(re.search(r'\bcapacitance\s*:\s*([\d.eE+-]+)', pin_body).group(1))
            elif direction == 'output':
                for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_body):
                    timing_body = block(pin_body, timing.start())
                    related = re.search(r'related_pin\s*:\s*"(\w+)"', timing_body).group(1)
                    sense = re.search(r'timing_sense\s*:\s*"?(\w+)"?', timing_body)
                    tables = {key: parse_table(timing_body, key)
                              for key in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')}
                    if None in tables.values():
                        continue
                    arcs.append((related, sense.group(1) if sense else 'non_unate', tables))
        if not pins or not arcs:
            fail('cell %s: no input pins or no delay arcs read' % name)
        cells[name] = {'pins': pins, 'arcs': arcs}
    return cells


def out_edges(sense, edge):
    """Output edges that an input edge can cause."""
    if sense == 'positive_unate':
        return [edge]
    if sense == 'negative_unate':
        return ['fall' if edge == 'rise' else 'rise']
    return ['rise', 'fall']


def stage(cell, slew, edge, load):
    """Worst delay and its output slew and edge, over the cell's arcs."""
    results = []
    for related, sense, tables in cell['arcs']:
        for out in out_edges(sense, edge):
            delay = tables['cell_' + out].at(slew, load)
            results.append((delay, tables[out + '_transition'].at(slew, load), out))
    return max(results)


def wire(length, slew, pin_load):
    """Elmore delay of a wire into one pin, and the slew at its end."""
    resistance = WIRE_RES * length
    capacitance = WIRE_CAP * length
    elmore = resistance * (capacitance / 2 + pin_load)
    return elmore, (slew ** 2 + (2.2 * elmore) ** 2) ** 0.5


def detour(cells, driver, spare, edge, length):
    """Delay added by wiring the spare between the driver and the load."""
    load_pin = max(cells[LOAD]['pins'].values())
    spare_pin = max(cells[spare]['pins'].values())
    before, before_slew, before_edge = stage(cells[driver], INPUT_SLEW, edge, ORIGINAL_LOAD + load_pin)
    load_before = stage(cells[LOAD], before_slew, before_edge, ORIGINAL_LOAD)[0]

    first, first_slew, first_edge = stage(cells[driver], INPUT_SLEW, edge, ORIGINAL_LOAD + WIRE_CAP * length + spare_pin)
    wire_one, slew_one = wire(length, first_slew, spare_pin)
    second, second_slew, second_edge = stage(cells[spare], slew_one, first_edge, WIRE_CAP * length + load_pin)
    wire_two, slew_two = wire(length, second_slew, load_pin)
    load_after = stage(cells[LOAD], slew_two, second_edge, ORIGINAL_LOAD)[0]
    added = first + wire_one + second + wire_two + load_after - before - load_before
    return added, max(first_slew, second_slew, slew_one, slew_two)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--budget', type=float, required=True, help='ns the detour may add')
    parser.add_argument('--detour', type=float, default=1.3, help='route length over Manhattan distance')
    parser.add_argument('--spread', type=float, default=40.0, help='um from a cluster centre to its cells')
    arguments = parser.parse_args()
    cells = read_cells(arguments.liberty, sorted(set(DRIVERS + SPARES + [LOAD])))

    print('spare_reach: %s, budget %.3f ns, detour %.2f, spread %.0f um'
          % (arguments.liberty, arguments.budget, arguments.detour, arguments.spread))
    pairs = [(driver, spare, edge) for driver in DRIVERS for spare in SPARES for edge in ('rise', 'fall')]
    own = {pair: detour(cells, *pair, 0.0)[0] for pair in pairs}
    worst_own = max((delay, pair) for pair, delay in own.items())
    print('spare alone, no wire: %.3f ns at worst (%s driving %s, %s)' % (worst_own[0], *worst_own[1]))
    print('%-10s %-10s %-12s %-16s %-16s %s' % ('distance', 'wire', 'by distance', 'driver', 'spare', 'worst slew'))
    reach = None
    for distance in range(50, 401, 25):
        length = arguments.detour * (distance + arguments.spread)
        worst = max((detour(cells, *pair, length)[0] - own[pair], detour(cells, *pair, length)[1]) + pair[:2]
                    for pair in pairs)
        added, slew, driver, spare = worst
        print('%-10s %-10s %-12s %-16s %-16s %.3f ns' % ('%d um' % distance, '%.0f um' % length,
                                                        '%.3f ns' % added, driver, spare, slew))
        if added <= arguments.budget:
            reach = distance
    if reach is None:
        fail('no distance keeps the detour within %.3f ns' % arguments.budget)
    print('spare_reach: %d um, the largest distance within the budget' % reach)


if __name__ == '__main__':
    main()
