#!/usr/bin/env python3
# ===========================================================================
# supply_capacitance.py  Supply capacitance of decap and logic cells
# ===========================================================================
"""Usage: supply_capacitance.py --def DEF --lef LEF --netlist SPICE --models DIR --osdi DIR --out DIR
                             [--liberty LIB] [--cells NAME...] [--table FILE]"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

# ---------------------------------------------------------------------------
# Method and corners
# ---------------------------------------------------------------------------

# AC small-signal: 1 V on the VDD source at 1 MHz, and C = Im(I)/(2 pi f V).
# AC is used because a slow ramp would also carry the gate leakage, which
# has to be subtracted. The MOS model is quasi-static, so the figure holds
# for low frequencies and shows no channel resistance of the decap gates.
FREQUENCY = 1e6
CORNERS = (('tt', 'mos_tt', 'dio_tt', 1.20, 25.0),
           ('ss', 'mos_ss', 'dio_ss', 1.08, 125.0))
OSDI_MODELS = ('psp103.osdi', 'psp103_nqs.osdi', 'r3_cmc.osdi', 'mosvar.osdi')

DECAP_CELLS = ('sg13g2_decap_8', 'sg13g2_decap_4')
FILLER_PREFIX = 'sg13g2_fill_'
COVERAGE = 0.80
SIMULATOR = '/usr/local/bin/ngspice'
DECK_TIMEOUT = 300
THREADS = 4

# Inputs that keep one level in both idle states: the clock stays low and
# the asynchronous set and reset stay inactive. The bit that a flop stores
# is whichever DC solution the simulator finds, and its log shows Q.
CLOCK_PINS = re.compile(r'^CLK$')
ACTIVE_LOW_PINS = re.compile(r'^(RESET|SET)_B$')

# Below this the supply pin is taken to be unconnected.
SMALLEST_CAPACITANCE = 0.01e-15

faults = []


def fault(text):
    faults.append(text)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(path):
    """Area and signal pin directions of each macro."""
    areas = {}
    directions = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == 'SIZE' and pin is None:
                areas[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == 'PIN':
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION':
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == 'USE' and words[1] in ('POWER', 'GROUND'):
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return areas, directions


def read_def(path):
    """Instance count of each master in COMPONENTS."""
    counts = Counter()
    declared = None
    inside = False
    with open(path) as design:
        for line in design:
            if not inside:
                found = re.match(r'\s*COMPONENTS\s+(\d+)\s*;', line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            found = re.match(r'\s*-\s+\S+\s+(\S+)', line)
            if found:
                counts[found.group(1)] += 1
    if declared is None:
        fault('%s: no COMPONENTS section' % path)
    elif sum(counts.values()) != declared:
        fault('%s: %d components read, %d declared' % (path, sum(counts.values()), declared))
    return counts


def read_subcircuits(path):
    """Pin order of each subcircuit of the kit's cell netlist."""
    pins = {}
    with open(path) as netlist:
        for line in netlist:
            if line.lower().startswith('.subckt'):
                words = line.split()
                pins[words[1]] = words[2:]
    return pins


def read_leakage(path, cells):
    leakage = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*cell_leakage_power\s*:\s*([\d.eE+-]+)', line)
            if found and cell in cells and cell not in leakage:
                leakage[cell] = float(found.group(1))
    for cell in cells:
        if cell not in leakage:
            fault('%s: no cell_leakage_power for %s' % (path, cell))
    return leakage


# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------

def choose_masters(counts, areas):
    """Masters by total area until they cover COVERAGE of the logic area."""
    logic = {}
    for master, count in counts.items():
        if not master.startswith('sg13g2_') or master.startswith(FILLER_PREFIX) or master in DECAP_CELLS:
            continue
        if master not in areas:
            fault('%s: no LEF macro, so no area' % master)
            continue
        logic[master] = count * areas[master]
    total = sum(logic.values())
    chosen = []
    covered = 0.0
    for master in sorted(logic, key=lambda name: (-logic[name], name)):
        if total and covered >= COVERAGE * total:
            break
        chosen.append(master)
        covered += logic[master]
    return chosen, logic, total


# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

def connections(cell, pins, directions, state, supply):
    """Subcircuit nodes of one instance: inputs on a rail, outputs open."""
    nodes = []
    for pin in pins:
        kind = directions.get(pin)
        if kind == 'POWER':
            nodes.append(supply)
        elif kind == 'GROUND':
            nodes.append('0')
        elif kind == 'INPUT':
            if CLOCK_PINS.match(pin):
                nodes.append('0')
            elif ACTIVE_LOW_PINS.match(pin):
                nodes.append(supply)
            else:
                nodes.append(supply if state == 'high' else '0')
        elif kind == 'OUTPUT':
            nodes.append('%s_%s' % (state, pin.lower()))
        else:
            fault('%s: pin %s of the netlist has no LEF direction' % (cell, pin))
            nodes.append('%s_%s' % (state, pin.lower()))
    return nodes


def write_deck(path, cell, pins, directions, corner, arguments):
    name, mos_section, diode_section, voltage, temperature = corner
    lines = ['* %s supply capacitance, %s, %.2f V, %g C' % (cell, name, voltage, temperature)]

    # OSDI models load before the netlist is read
    lines.append('.control')
    for model in OSDI_MODELS:
        lines.append('pre_osdi %s' % os.path.join(arguments.osdi, model))
    lines.append('.endc')
    lines.append('.lib %s %s' % (os.path.join(arguments.models, 'cornerMOSlv.lib'), mos_section))
    lines.append('.lib %s %s' % (os.path.join(arguments.models, 'cornerDIO.lib'), diode_section))
    lines.append('.include %s' % arguments.netlist)
    lines.append('.temp %g' % temperature)

    # One instance per idle state, each on its own supply source
    for state in ('low', 'high'):
        supply = 'vdd_' + state
        lines.append('V%s %s 0 DC %.3f AC 1' % (state, supply, voltage))
        lines.append('X%s %s %s' % (state, ' '.join(connections(cell, pins, directions, state, supply)), cell))

    # Output levels of the idle states, for the log only
    lines.append('.control')
    outputs = ['v(%s_%s)' % (state, pin.lower()) for state in ('low', 'high') for pin in pins
               if directions.get(pin) == 'OUTPUT']
    if outputs:
        lines.append('op')
        lines.append('print %s' % ' '.join(outputs))
    lines.append('ac lin 1 %g %g' % (FREQUENCY, FREQUENCY))
    for state in ('low', 'high'):
        lines.append('let c_%s = imag(-i(V%s))/(2*pi*%g)' % (state, state, FREQUENCY))
        lines.append('print c_%s' % state)
    lines.append('quit')
    lines.append('.endc')
    lines.append('.end')
    with open(path, 'w') as deck:
        deck.write('\n'.join(lines) + '\n')


def run_deck(path):
    """Capacitance in farad of each idle state, or None after a fault."""
    log = path[:-4] + '.log'
    label = os.path.basename(os.path.dirname(path)) + ' ' + os.path.basename(path)[:-4]
    try:
        run = subprocess.run([SIMULATOR, '-b', os.path.basename(path)], capture_output=True, text=True,
                             timeout=DECK_TIMEOUT, cwd=os.path.dirname(path))
    except FileNotFoundError:
        fault('%s: no simulator at %s' % (label, SIMULATOR))
        return None
    except subprocess.TimeoutExpired:
        fault('%s: simulator timed out after %d s' % (label, DECK_TIMEOUT))
        return None
    with open(log, 'w') as output:
        output.write(run.stdout + run.stderr)
    if run.returncode != 0:
        fault('%s: simulator failed with exit %d, see %s' % (label, run.returncode, log))
        return None
    errors = [line.strip() for line in (run.stdout + run.stderr).splitlines() if re.match(r'\s*Error\b', line)]
    first_error = ('"%s"' % errors[0]) if errors else 'no error line'

    values = {}
    for state in ('low', 'high'):
        found = re.findall(r'^c_%s\s*=\s*(\S+)\s*$' % state, run.stdout, re.M)
        if len(found) != 1:
            fault('%s: no value of c_%s in the simulator output (%s), see %s' % (label, state, first_error, log))
            return None
        try:
            value = float(found[0])
        except ValueError:
            fault('%s: c_%s is "%s", not a number' % (label, state, found[0]))
            return None
        if not math.isfinite(value) or value < SMALLEST_CAPACITANCE:
            fault('%s: c_%s is %.3g fF, so the supply is not connected' % (label, state, value * 1e15))
            return None
        values[state] = value
    if errors:
        fault('%s: simulator error %s, see %s' % (label, first_error, log))
        return None
    return values


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='design', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--netlist', required=True, help="kit's cell netlist (SPICE)")
    parser.add_argument('--models', required=True, help="kit's ngspice model folder")
    parser.add_argument('--osdi', required=True, help="kit's OSDI folder")
    parser.add_argument('--liberty', help='typical Liberty, for decap leakage')
    parser.add_argument('--cells', nargs='*', default=[], help='further cells to measure')
    parser.add_argument('--out', required=True)
    parser.add_argument('--table')
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    if arguments.table and os.path.exists(arguments.table):
        os.remove(arguments.table)

    # Inputs
    paths = [arguments.design, arguments.lef, arguments.netlist, arguments.models, arguments.osdi]
    paths += [arguments.liberty] if arguments.liberty else []
    for path in paths:
        if not os.path.exists(path):
            fault('inputs: no file %s' % path)
    if faults:
        finish(arguments)
    areas, directions = read_lef(arguments.lef)
    counts = read_def(arguments.design)
    subcircuits = read_subcircuits(arguments.netlist)
    leakage = read_leakage(arguments.liberty, DECAP_CELLS) if arguments.liberty else {}
    chosen, logic_area, total_area = choose_masters(counts, areas)
    if not chosen:
        fault('%s: no standard cells to measure' % arguments.design)
        finish(arguments)

    # Decks
    cells = list(DECAP_CELLS) + chosen + [cell for cell in arguments.cells if cell not in chosen]
    decks = []
    for corner in CORNERS:
        folder = os.path.join(arguments.out, corner[0])
        os.makedirs(folder, exist_ok=True)
        for cell in cells:
            if cell not in subcircuits:
                if corner is CORNERS[0]:
                    fault('%s: not in the netlist %s' % (cell, arguments.netlist))
                continue
            if cell not in directions:
                if corner is CORNERS[0]:
                    fault('%s: no LEF macro, so no pin directions' % cell)
                continue
            path = os.path.join(folder, cell + '.cir')
            write_deck(path, cell, subcircuits[cell], directions[cell], corner, arguments)
            decks.append((corner[0], cell, path))

    # Simulation
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda deck: run_deck(deck[2]), decks))
    capacitance = {(corner, cell): result for (corner, cell, _), result in zip(decks, results) if result}
    if faults:
        finish(arguments)

    # Per cell
    def mean(corner, cell):
        return (capacitance[corner, cell]['low'] + capacitance[corner, cell]['high']) / 2

    lines = ['Supply capacitance, VDD to VSS, AC at %g MHz; inputs at a rail, outputs open' % (FREQUENCY / 1e6),
             'tt: mos_tt, 1.20 V, 25 C    ss: mos_ss, 1.08 V, 125 C    low/high: idle state of the inputs',
             '',
             '%-20s %7s %9s %9s %9s %9s %9s %9s' % ('cell', 'count', 'area um2', 'tt low', 'tt high',
                                                  'ss low', 'ss high', 'fF/um2'),
             '%-20s %7s %9s %9s %9s %9s %9s %9s' % ('', '', '', 'fF', 'fF', 'fF', 'fF', 'tt')]
    for cell in cells:
        lines.append('%-20s %7d %9.3f %9.2f %9.2f %9.2f %9.2f %9.3f'
                     % (cell, counts.get(cell, 0), areas[cell],
                        capacitance['tt', cell]['low'] * 1e15, capacitance['tt', cell]['high'] * 1e15,
                        capacitance['ss', cell]['low'] * 1e15, capacitance['ss', cell]['high'] * 1e15,
                        mean('tt', cell) * 1e15 / areas[cell]))

    # Decap cells
    lines.append('')
    for cell in DECAP_CELLS:
        text = '%-20s %.2f fF/um2 at tt, %.2f fF/um2 at ss' % (
            cell, mean('tt', cell) * 1e15 / areas[cell], mean('ss', cell) * 1e15 / areas[cell])
        if cell in leakage:
            text += ', leakage %.1f pW (typical Liberty)' % leakage[cell]
        lines.append(text)

    # Block total
    measured_area = sum(logic_area[cell] for cell in chosen)
    rest_area = total_area - measured_area
    lines.append('')
    lines.append('Block: %s' % arguments.design)
    lines.append('  logic area, without fillers and decaps   %10.0f um2 in %d masters'
                 % (total_area, len(logic_area)))
    lines.append('  measured masters                         %10.0f um2 (%.1f%%) in %d masters'
                 % (measured_area, 100 * measured_area / total_area, len(chosen)))
    for name in ('tt', 'ss'):
        measured = sum(counts[cell] * mean(name, cell) for cell in chosen)
        density = measured / measured_area
        total = measured + rest_area * density
        lines.append('  intrinsic at %s: measured %.3f nF, rest %.0f um2 at their mean %.3f fF/um2'
                     ' gives %.3f nF, total %.3f nF'
                     % (name, measured * 1e9, rest_area, density * 1e15, rest_area * density * 1e9,
                        total * 1e9))
    placed = [cell for cell in DECAP_CELLS if counts.get(cell)]
    if placed:
        decap = sum(counts[cell] * mean('tt', cell) for cell in placed)
        lines.append('  decap cells placed at tt                 %10.3f nF, not in the intrinsic total'
                     % (decap * 1e9))

    print('\n'.join(lines))
    if arguments.table:
        with open(arguments.table, 'w') as table:
            table.write('\n'.join(lines) + '\n')
    finish(arguments)


def finish(arguments):
    for text in faults:
        print('FAULT ' + text)
    print('supply_capacitance: %d faults' % len(faults))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
