#!/usr/bin/env python3
# ===========================================================================
# check_targets.py  Final pfe layout held to targets sign-off leaves
# ===========================================================================
"""Usage: check_targets.py --floorplan DEF --final DEF --gds GDS --lef LEF... --map MAP
                        --reports DIR --mode NAME=SDC... --corners NAME..."""

import argparse
import os
import re
import sys

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# From the specification, sections 6 and 7. The outline is rounded to whole
# rows and sites, which moves utilization and aspect a little.
INSERTION_DELAY       = 3.0
START_UTILIZATION     = 0.48
UTILIZATION_TOLERANCE = 0.005
CORE_ASPECT           = 3.0
ASPECT_TOLERANCE      = 0.02
SIDES                 = (('north', ('pix_',)),
                         ('south', ('pk_',)),
                         ('west', ('axi_', 'scan_', 'test_mode', 'clk', 'rd_clk', 'rst_n', 'rd_rst_n')))
CHIP_LAYERS           = ('TopMetal2', 'TopVia2')
CLOCK_PINS            = ('CLK', 'A_CLK', 'B_CLK')
CLOCK_GATES           = ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')

faults = []


def fault(text):
    faults.append(text)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    """Cell sizes and the vias that touch a chip layer."""
    sizes = {}
    chip_vias = set()
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
            found = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
        for name, body in re.findall(r'^VIA (\S+).*?\n(.*?)^END \1', text, re.S | re.M):
            if any(layer in re.findall(r'LAYER (\S+)', body) for layer in CHIP_LAYERS):
                chip_vias.add(name)
    if not sizes:
        sys.exit('check_targets: no cell sizes in ' + ' '.join(paths))
    return sizes, chip_vias


def section(text, name):
    found = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.S | re.M)
    return found.group(1) if found else ''


def entries(text):
    return [entry.strip() for entry in re.split(r'^\s*- ', text, flags=re.M) if entry.strip()]


def plain(name):
    return name.replace('\\', '')


class Layout:
    def __init__(self, path, sizes):
        with open(path) as def_file:
            self.text = def_file.read()
        units = re.search(r'UNITS DISTANCE MICRONS (\d+)', self.text)
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', self.text)
        if not units or not die:
            sys.exit('check_targets: no units or die area in ' + path)
        self.path = path
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]

        rows = re.findall(r'^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)', self.text, re.M)
        if not rows:
            sys.exit('check_targets: no rows in ' + path)
        height = sizes['sg13g2_inv_1'][1]
        self.core = [min(int(x) for _, x, _, _, _ in rows) / self.scale,
                     min(int(y) for _, _, y, _, _ in rows) / self.scale,
                     max(int(x) + int(count) * int(step) for _, x, _, count, step in rows) / self.scale,
                     max(int(y) for _, _, y, _, _ in rows) / self.scale + height]

        self.components = {}
        for entry in entries(section(self.text, 'COMPONENTS')):
            name, master = entry.split()[:2]
            if master not in sizes:
                sys.exit('check_targets: no size for cell %s of %s' % (master, path))
            self.components[plain(name)] = master

        self.pins = {}
        for entry in entries(section(self.text, 'PINS')):
            name = plain(entry.split()[0])
            shapes = re.findall(r'\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
            reach = max([abs(int(value)) for shape in shapes for value in shape] + [0]) / self.scale
            point = (int(placed.group(1)) / self.scale, int(placed.group(2)) / self.scale) if placed else None
            self.pins[name] = {'point': point, 'reach': reach, 'supply': '+ SPECIAL' in entry}

        self.nets = {}
        for entry in entries(section(self.text, 'NETS')):
            self.nets[plain(entry.split()[0])] = [(plain(component), pin)
                                                  for component, pin in re.findall(r'\( (\S+) (\S+) \)', entry)]


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def check_outline(floorplan, sizes):
    core = floorplan.core
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if abs(aspect - CORE_ASPECT) > ASPECT_TOLERANCE * CORE_ASPECT:
        fault('outline: core aspect %.3f (%.1f x %.1f um), target %.1f' % (aspect, width, height, CORE_ASPECT))
    area = sum(sizes[master][0] * sizes[master][1] for master in floorplan.components.values())
    utilization = area / (width * height)
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fault('outline: starting utilization %.1f%%, target %.0f%%' % (100 * utilization, 100 * START_UTILIZATION))
    print('outline: core %.1f x %.1f um, aspect %.3f, synthesized cells and macros %.0f um2, starting utilization'
          ' %.1f%% (%d instances of %s)' % (width, height, aspect, area, 100 * utilization,
                                           len(floorplan.components), os.path.basename(floorplan.path)))


# ---------------------------------------------------------------------------
# Pins and chip layers
# ---------------------------------------------------------------------------

def check_pins(final):
    die = final.die
    counts = {}
    for name, pin in sorted(final.pins.items()):
        if pin['supply']:
            continue
        wanted = [side for side, prefixes in SIDES if name.startswith(prefixes)]
        if not wanted:
            fault('pins: %s belongs to no side of the floorplan' % name)
            continue
        if pin['point'] is None:
            fault('pins: %s is not placed' % name)
            continue
        x, y = pin['point']
        reach = pin['reach'] + 1e-6
        edge = ('west' if abs(x - die[0]) <= reach else 'east' if abs(x - die[2]) <= reach else
                'south' if abs(y - die[1]) <= reach else 'north' if abs(y - die[3]) <= reach else 'inside')
        if edge != wanted[0]:
            fault('pins: %s on the %s edge, target %s' % (name, edge, wanted[0]))
        counts[edge] = counts.get(edge, 0) + 1
    print('pins: %s' % ', '.join('%d %s' % (count, side) for side, count in sorted(counts.items())))


def check_chip_layers(final, chip_vias, gds, layer_map):
    wiring = section(final.text, 'NETS') + section(final.text, 'SPECIALNETS') + section(final.text, 'PINS')
    local_vias = set()
    for entry in entries(section(final.text, 'VIAS')):
        if any(layer in entry.split() for layer in CHIP_LAYERS):
            local_vias.add(entry.split()[0])
    words = set(re.findall(r'[\w\[\]$.\\]+', wiring))
    used = sorted((set(CHIP_LAYERS) | chip_vias | local_vias) & words)
    if used:
        fault('layers: the final DEF draws on the chip\'s layers (%s)' % ', '.join(used))

    numbers = set()
    with open(layer_map) as mapping:
        for line in mapping:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in CHIP_LAYERS and fields[2].isdigit():
                numbers.add(int(fields[2]))
    if not numbers:
        fault('layers: no GDS layer of %s in %s' % (' or '.join(CHIP_LAYERS), layer_map))
        return
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fault('layers: %s has %d top cells' % (gds, len(tops)))
        return
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in numbers:
            shapes += sum(1 for _ in tops[0].begin_shapes_rec(index))
    if shapes:
        fault('layers: %d shapes of the GDS on layers %s, which belong to the chip'
              % (shapes, ', '.join(str(number) for number in sorted(numbers))))
    print('layers: no wire or via of %s in %s, no shape on GDS layer %s in %s'
          % (' or '.join(CHIP_LAYERS), os.path.basename(final.path),
             ', '.join(str(number) for number in sorted(numbers)), os.path.basename(gds)))


# ---------------------------------------------------------------------------
# Clock reports
# ---------------------------------------------------------------------------

def clock_pins(final):
    """Clock pins of registers and macros in the final layout."""
    pins = set()
    for connections in final.nets.values():
        for component, pin in connections:
            if component == 'PIN' or pin not in CLOCK_PINS or final.components.get(component) in CLOCK_GATES:
                continue
            pins.add('%s/%s' % (component, pin))
    return pins


def read_report(path, mode, corner):
    report = {'clocks': {}, 'sinks': {}, 'tree': {}, 'parasitics': None}
    ended = None
    unparsed = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            where = '%s:%d' % (path, number)
            if not fields or fields[0].startswith('#'):
                continue
            if ended is not None:
                fault('clocks: %s: text after the end line' % where)
                break
            try:
                if fields[0] == 'mode' and len(fields) == 2:
                    if fields[1] != mode:
                        fault('clocks: %s: mode %s, expected %s' % (where, fields[1], mode))
                elif fields[0] == 'corner' and len(fields) == 2:
                    if fields[1] != corner:
                        fault('clocks: %s: corner %s, expected %s' % (where, fields[1], corner))
                elif fields[0] == 'parasitics' and len(fields) >= 2:
                    report['parasitics'] = ' '.join(fields[1:])
                elif fields[0] == 'clock' and len(fields) == 4 and fields[2] == 'period':
                    report['clocks'][fields[1]] = float(fields[3])
                elif fields[0] == 'sink' and len(fields) == 7 and fields[3] in ('register', 'macro'):
                    if fields[1] not in report['clocks']:
                        raise ValueError('sink of an undeclared clock')
                    report['sinks'][plain(fields[2])] = (fields[1], fields[3], float(fields[4]),
                                                         float(fields[5]), float(fields[6]))
                elif fields[0] == 'tree' and len(fields) == 4:
                    report['tree'][(fields[1], plain(fields[2]))] = float(fields[3])
                elif fields[0] == 'end' and len(fields) == 5 and fields[1] == 'sinks' and fields[3] == 'tree':
                    ended = (int(fields[2]), int(fields[4]))
                else:
                    raise ValueError('unknown line')
            except ValueError as error:
                unparsed.append('%s: %s (%s)' % (where, line.strip(), error))
    if unparsed:
        fault('clocks: %d unparsed lines, the first %s' % (len(unparsed), unparsed[0]))
    if ended is None:
        fault('clocks: %s has no end line, so it may be cut short' % path)
    elif ended != (len(report['sinks']), len(report['tree'])):
        fault('clocks: %s ends with %d sinks and %d tree pins, but holds %d and %d'
              % (path, ended[0], ended[1], len(report['sinks']), len(report['tree'])))
    if report['parasitics'] is None:
        fault('clocks: %s does not say where its parasitics come from' % path)
    return report


def sdc_slew_limit(path):
    """The set_max_transition -clock_path of an SDC, or None."""
    limits = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            code = line.split('#', 1)[0]
            if 'set_max_transition' not in code:
                continue
            if '-clock_path' not in code:
                continue
            found = re.match(r'\s*set_max_transition\s+([\d.]+)\s+-clock_path\s', code)
            if not found:
                fault('clocks: %s:%d: unparsed clock slew limit: %s' % (path, number, line.strip()))
                continue
            limits.append(float(found.group(1)))
    return min(limits) if limits else None


def check_clocks(final, directory, modes, corners):
    expected = clock_pins(final)
    macros = {name for name, master in final.components.items() if master.startswith('RM_IHPSG13')}
    for mode, sdc in modes:
        limit = sdc_slew_limit(sdc)
        if limit is None:
            print('clocks: %s sets no set_max_transition -clock_path, so tree slews are reported, not checked' % sdc)
        for corner in corners:
            path = os.path.join(directory, '%s_%s.rpt' % (mode, corner))
            if not os.path.isfile(path):
                fault('clocks: no report %s' % path)
                continue
            report = read_report(path, mode, corner)
            sinks = report['sinks']
            missing = sorted(expected - set(sinks))
            if missing:
                fault('clocks: %s lacks %d clock pins, such as %s' % (path, len(missing), missing[0]))
            macro_pins = [pin for pin in sinks if pin.split('/')[0] in macros]
            for clock in sorted(report['clocks']):
                late = [values[2] for values in sinks.values() if values[0] == clock]
                early = [values[3] for values in sinks.values() if values[0] == clock]
                own = [pin for pin in macro_pins if sinks[pin][0] == clock]
                if not late:
                    fault('clocks: %s %s %s reaches no sink' % (mode, corner, clock))
                    continue
                worst = max(late)
                if worst > INSERTION_DELAY:
                    pin = max((values[2], pin) for pin, values in sinks.items() if values[0] == clock)[1]
                    fault('clocks: %s %s %s insertion delay %.3f ns at %s, target %.1f ns'
                          % (mode, corner, clock, worst, pin, INSERTION_DELAY))
                print('clocks: %-5s %-4s %-7s %4d sinks, %2d SRAM pins, insertion %.3f to %.3f ns, early from %.3f ns,'
                      ' spread %.3f ns' % (mode, corner, clock, len(late), len(own), min(late), worst, min(early),
                                           worst - min(late)))
            slews = report['tree']
            if slews:
                worst_pin = max(slews, key=slews.get)
                print('clocks: %-5s %-4s largest tree slew %.3f ns at %s, parasitics %s'
                      % (mode, corner, slews[worst_pin], worst_pin[1], report['parasitics']))
                if limit is not None:
                    over = sorted(pin for pin, slew in slews.items() if slew > limit)
                    if over:
                        fault('clocks: %s %s %d tree pins over the clock slew limit of %.3f ns, such as %s (%.3f ns)'
                              % (mode, corner, len(over), limit, over[0][1], slews[over[0]]))
            else:
                fault('clocks: %s has no tree pins' % path)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--reports', required=True)
    parser.add_argument('--mode', nargs='+', required=True, help='NAME=SDC')
    parser.add_argument('--corners', nargs='+', required=True)
    arguments = parser.parse_args()

    modes = []
    for item in arguments.mode:
        if '=' not in item:
            sys.exit('check_targets: --mode takes NAME=SDC, not ' + item)
        modes.append(tuple(item.split('=', 1)))
    for path in [arguments.floorplan, arguments.final, arguments.gds, arguments.map] + arguments.lef + \
            [sdc for _, sdc in modes]:
        if not os.path.isfile(path):
            fault('inputs: no file %s' % path)
    if faults:
        report_faults()

    sizes, chip_vias = read_lef(arguments.lef)
    floorplan = Layout(arguments.floorplan, sizes)
    final = Layout(arguments.final, sizes)
    check_outline(floorplan, sizes)
    check_pins(final)
    check_chip_layers(final, chip_vias, arguments.gds, arguments.map)
    check_clocks(final, arguments.reports, modes, arguments.corners)
    report_faults()


def report_faults():
    for text in faults:
        print('FAULT ' + text)
    print('check_targets: %d faults' % len(faults))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
