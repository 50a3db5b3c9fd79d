#!/usr/bin/env python3
# ===========================================================================
# check_targets.py  Final pfe layout held to targets sign-off leaves
# ===========================================================================
"""Usage: check_targets.py [--revision base|eco] [--base-final DEF] [--die-area-goal TOML] --pin-table CSV
                        --floorplan DEF --final DEF --gds GDS --lef LEF... --map MAP --reports DIR
                        --mode NAME=SDC... --corners NAME...

Without --die-area-goal the die must be B0's; with it, the die area must lie
within the die_area_um2 goal of that sign-off configuration."""

import argparse
import os
import re
import sys
import tomllib
from decimal import Decimal, InvalidOperation

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# From the specification, sections 6, 7 and 12.4. The outline is rounded to whole
# rows and sites, which moves utilization and aspect a little.
INSERTION_DELAY       = 3.0
CLOCK_PIN_SLEW        = 0.150
START_UTILIZATION     = 0.48
UTILIZATION_TOLERANCE = 0.005
CORE_ASPECT           = 3.0
ASPECT_TOLERANCE      = 0.02
WEST_PORTS            = ('axi_', 'scan_', 'test_mode', 'clk', 'rd_clk', 'rst_n', 'rd_rst_n')
SIDES                 = {'base': (('north', ('pix_',)), ('south', ('pk_',)), ('west', WEST_PORTS)),
                         'eco':  (('north', ('pix_',)), ('east', ('pk_',)), ('west', WEST_PORTS))}
EDGE_LAYERS           = {'north': 'Metal2', 'south': 'Metal2', 'east': 'Metal3', 'west': 'Metal3'}
PEAK_ORDER            = tuple(['pk_data[%d]' % bit for bit in range(64)] + ['pk_valid', 'pk_ready'])
LINE_BUFFER_MASTER    = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
LINE_BUFFER_HALO      = 10.0
EAST_COLUMN_SRAMS     = 4
CHIP_LAYERS           = ('TopMetal2', 'TopVia2')
CLOCK_PORTS           = ('clk', 'axi_clk', 'rd_clk')
CLOCK_PINS            = ('CLK', 'A_CLK', 'B_CLK')
TIE_CELL_PREFIX       = 'sg13g2_tie'
SPARE_PREFIX          = 'spare_'
CLOCK_GATES           = ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')

# B0's die in um and its grid, which later revisions keep so that they drop
# into the same chip slot
B0_DIE_AREA           = ('0', '0', '2934.24', '994.14')
B0_STRAP_LAYERS       = ('Metal5', 'TopMetal1')
B0_RAIL_LAYERS        = ('Metal1',)
PIN_TABLE_HEADER      = 'pin,direction,edge,order,layer,x,y'
PIN_FAULTS_SHOWN      = 10

# Port budgets of the func SDC in ns, base and ECO revision. The AXI clock
# and reset ports are timed by lines of their own.
PORT_BUDGETS          = (('pix_* inputs',     'input',  'pix_', 3.2, 3.9),
                         ('pix_ready output', 'output', 'pix_', 2.5, 2.5),
                         ('pk_* outputs',     'output', 'pk_',  4.0, 5.5),
                         ('pk_ready input',   'input',  'pk_',  4.0, 5.5),
                         ('axi_* inputs',     'input',  'axi_', 7.1, 7.1),
                         ('axi_* outputs',    'output', 'axi_', 7.1, 7.1))
UNBUDGETED_PORTS      = ('axi_clk', 'axi_rst_n')

faults = []


def fault(text):
    faults.append(text)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

class Library:
    """Cell sizes, classes and pins, and the vias that touch a chip layer."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.pins = {}
        self.outputs = {}
        self.chip_vias = set()
        for path in paths:
            with open(path) as lef:
                text = lef.read()
            for name, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
                found = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
                if found:
                    self.sizes[name] = (float(found.group(1)), float(found.group(2)))
                kind = re.search(r'^\s*CLASS\s+([^;]*);', body, re.M)
                self.classes[name] = ' '.join(kind.group(1).split()) if kind else ''
                pins = re.findall(r'^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b', body, re.S | re.M)
                self.pins[name] = {pin for pin, _ in pins}
                self.outputs[name] = {pin for pin, text in pins if re.search(r'DIRECTION\s+OUTPUT\b', text)}
            for name, body in re.findall(r'^VIA (\S+).*?\n(.*?)^END \1', text, re.S | re.M):
                if any(layer in re.findall(r'LAYER (\S+)', body) for layer in CHIP_LAYERS):
                    self.chip_vias.add(name)
        if not self.sizes:
            sys.exit('check_targets: no cell sizes in ' + ' '.join(paths))


def section(text, name):
    found = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.S | re.M)
    return found.group(1) if found else ''


def entries(text):
    return [entry.strip() for entry in re.split(r'^\s*- ', text, flags=re.M) if entry.strip()]


def plain(name):
    return name.replace('\\', '')


class Layout:
    def __init__(self, path, library):
        sizes = library.sizes
        self.sizes = sizes
        with open(path) as def_file:
            self.text = def_file.read()
        units = re.search(r'UNITS DISTANCE MICRONS (\d+)', self.text)
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', self.text)
        if not units or not die:
            sys.exit('check_targets: no units or die area in ' + path)
        self.path = path
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.die_units = [int(value) for value in die.groups()]

        rows = re.findall(r'^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)', self.text, re.M)
        if not rows:
            sys.exit('check_targets: no rows in ' + path)
        height = sizes['sg13g2_inv_1'][1]
        self.core = [min(int(x) for _, x, _, _, _ in rows) / self.scale,
                     min(int(y) for _, _, y, _, _ in rows) / self.scale,
                     max(int(x) + int(count) * int(step) for _, x, _, count, step in rows) / self.scale,
                     max(int(y) for _, _, y, _, _ in rows) / self.scale + height]

        # Place is (status, x, y, orientation) in DEF units, or None.
        self.components = {}
        self.places = {}
        for entry in entries(section(self.text, 'COMPONENTS')):
            name, master = entry.split()[:2]
            if master not in sizes:
                sys.exit('check_targets: no size for cell %s of %s' % (master, path))
            placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', entry)
            self.components[plain(name)] = master
            self.places[plain(name)] = placed.groups() if placed else None

        self.pins = {}
        for entry in entries(section(self.text, 'PINS')):
            name = plain(entry.split()[0])
            shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
            direction = re.search(r'\+ DIRECTION (\w+)', entry)
            reach = max([abs(int(value)) for shape in shapes for value in shape[1:]] + [0]) / self.scale
            point = (int(placed.group(1)) / self.scale, int(placed.group(2)) / self.scale) if placed else None
            self.pins[name] = {'point': point, 'reach': reach, 'supply': '+ SPECIAL' in entry,
                               'direction': direction.group(1).lower() if direction else None,
                               'layers': sorted({shape[0] for shape in shapes}),
                               'top': max([int(shape[4]) for shape in shapes] + [0]) / self.scale,
                               'entry': ' '.join(entry.split()), 'shapes': shapes,
                               'place': placed.groups() if placed else None}

        # Connections come before the first '+' of a net, wires after it.
        self.nets = {}
        for entry in entries(section(self.text, 'NETS')):
            connections = entry.split('+', 1)[0]
            self.nets[plain(entry.split()[0])] = [(plain(component), pin) for component, pin
                                                  in re.findall(r'\( (\S+) (\S+) \)', connections)]

    def box(self, name):
        """Outline of a placed component in microns."""
        _, x, y, orientation = self.places[name]
        width, height = self.sizes[self.components[name]]
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = int(x) / self.scale, int(y) / self.scale
        return x, y, x + width, y + height


def clock_tree(layout, library):
    """Cells that drive a net between a clock port and the clock pins of
    registers and macros: buffers, inverters and clock gates."""
    driven_net = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component != 'PIN' and pin in library.outputs.get(layout.components.get(component), ()):
                driven_net[(component, pin)] = net
    pending = [net for net, connections in layout.nets.items()
               if any(component == 'PIN' and pin in CLOCK_PORTS for component, pin in connections)]
    if len(pending) != len(CLOCK_PORTS):
        fault('clock tree: %d nets of %d clock ports in %s' % (len(pending), len(CLOCK_PORTS), layout.path))
    seen = set()
    cells = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in layout.nets[net]:
            if component == 'PIN':
                continue
            master = layout.components.get(component)
            if master is None:
                fault('clock tree: net %s of %s reaches %s, which is no component' % (net, layout.path, component))
                continue
            outputs = library.outputs.get(master, set())
            register = master not in CLOCK_GATES and library.pins.get(master, set()) & set(CLOCK_PINS)
            if pin in outputs or register or not outputs or component in cells:
                continue
            cells.add(component)
            pending.extend(driven_net[(component, output)] for output in outputs if (component, output) in driven_net)
    return cells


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

def pin_edge(final, pin):
    die = final.die
    x, y = pin['point']
    reach = pin['reach'] + 1e-6
    return ('west' if abs(x - die[0]) <= reach else 'east' if abs(x - die[2]) <= reach else
            'south' if abs(y - die[1]) <= reach else 'north' if abs(y - die[3]) <= reach else 'inside')


def along_edge(edge, point):
    """Distance that grows counterclockwise along an edge of the die."""
    x, y = point
    return {'south': x, 'east': y, 'north': -x, 'west': -y}[edge]


def check_pins(final, revision):
    sides = SIDES[revision]
    counts = {}
    edges = {}
    for name, pin in sorted(final.pins.items()):
        if pin['supply']:
            continue
        wanted = [side for side, prefixes in sides if name.startswith(prefixes)]
        if not wanted:
            fault('pins: %s belongs to no side of the floorplan' % name)
            continue
        if pin['point'] is None:
            fault('pins: %s is not placed' % name)
            continue
        edge = pin_edge(final, pin)
        edges[name] = edge
        if edge != wanted[0]:
            fault('pins: %s on the %s edge, target %s' % (name, edge, wanted[0]))
        elif pin['layers'] != [EDGE_LAYERS[edge]]:
            fault('pins: %s on %s, target %s on the %s edge'
                  % (name, ' and '.join(pin['layers']) or 'no layer', EDGE_LAYERS[edge], edge))
        counts[edge] = counts.get(edge, 0) + 1
    print('pins: %s' % ', '.join('%d %s' % (count, side) for side, count in sorted(counts.items())))

    # Peak bus order
    side = [side for side, prefixes in sides if 'pk_' in prefixes][0]
    peak = sorted(name for name in final.pins if name.startswith('pk_'))
    if sorted(PEAK_ORDER) != peak:
        fault('pins: peak ports %s, expected pk_data[0] to pk_data[63], pk_valid and pk_ready'
              % ', '.join(sorted(set(peak) ^ set(PEAK_ORDER))))
    placed = [name for name in PEAK_ORDER if edges.get(name) == side]
    reversals = [(first, second) for first, second in zip(placed, placed[1:])
                 if along_edge(side, final.pins[second]['point']) <= along_edge(side, final.pins[first]['point'])]
    if reversals:
        fault('pins: %d peak pins out of order on the %s edge, such as %s before %s going counterclockwise'
              % (len(reversals), side, reversals[0][1], reversals[0][0]))
    print('pins: %d of %d peak pins on the %s edge%s'
          % (len(placed), len(PEAK_ORDER), side, '' if reversals else ', in order counterclockwise'))
    if side == 'east' and placed:
        check_east_column(final, placed)


def check_east_column(final, placed):
    """The peak pins stay below the east line-buffer column and its halo."""
    column = [name for name, master in final.components.items()
              if master == LINE_BUFFER_MASTER and final.places[name] is not None
              and abs(final.box(name)[2] - final.core[2]) < 0.01]
    if len(column) != EAST_COLUMN_SRAMS:
        fault('pins: %d line-buffer SRAMs flush with the east core edge, expected %d'
              % (len(column), EAST_COLUMN_SRAMS))
        if not column:
            return
    lowest = min(column, key=lambda name: final.box(name)[1])
    limit = final.box(lowest)[1] - LINE_BUFFER_HALO
    above = [name for name in placed if final.pins[name]['point'][1] + final.pins[name]['top'] > limit + 1e-6]
    if above:
        fault('pins: %d peak pins reach above %.2f um, the halo of %s, such as %s at %.2f um'
              % (len(above), limit, lowest, above[0], final.pins[above[0]]['point'][1]))
    heights = [final.pins[name]['point'][1] for name in placed]
    print('pins: peak pins from %.2f to %.2f um up the east edge, below %.2f um (%s less its halo)'
          % (min(heights), max(heights), limit, lowest))


# ---------------------------------------------------------------------------
# Pin table, die area and grid of B0
# ---------------------------------------------------------------------------

# A point turned by each DEF orientation
TURNS = {'N':  lambda x, y: (x, y),   'S':  lambda x, y: (-x, -y), 'W':  lambda x, y: (-y, x),
         'E':  lambda x, y: (y, -x),  'FN': lambda x, y: (-x, y),  'FS': lambda x, y: (x, -y),
         'FW': lambda x, y: (y, x),   'FE': lambda x, y: (-y, -x)}


def units(text, scale, where):
    """A length in um as whole DEF units, or None where it falls between."""
    try:
        value = Decimal(text) * Decimal(int(scale))
    except InvalidOperation:
        fault('pin table: %s: %s is not a number' % (where, text))
        return None
    if value != value.to_integral_value():
        fault('pin table: %s: %s um is not a whole number of DEF units' % (where, text))
        return None
    return int(value)


def read_pin_table(path, scale):
    rows = {}
    with open(path) as table:
        lines = [(number, line.strip()) for number, line in enumerate(table, 1)
                 if line.strip() and not line.startswith('#')]
    if not lines or lines[0][1] != PIN_TABLE_HEADER:
        fault('pin table: %s does not begin with the header %s' % (path, PIN_TABLE_HEADER))
        return rows
    for number, line in lines[1:]:
        where = '%s:%d' % (os.path.basename(path), number)
        fields = line.split(',')
        if len(fields) != 7 or not fields[3].isdigit():
            fault('pin table: %s: unparsed line: %s' % (where, line))
            continue
        name, direction, edge, order, layer, x, y = fields
        if name in rows:
            fault('pin table: %s: %s listed twice' % (where, name))
            continue
        centre = (units(x, scale, where), units(y, scale, where))
        if None in centre:
            continue
        rows[name] = {'direction': direction, 'edge': edge, 'order': int(order), 'layer': layer, 'centre': centre}
    if not rows:
        fault('pin table: %s lists no pin' % path)
    return rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def pin_centre(pin):
    """Centre of a pin's one shape in DEF units, or None."""
    if pin['place'] is None or len(pin['shapes']) != 1 or pin['place'][2] not in TURNS:
        return None
    _, x0, y0, x1, y1 = pin['shapes'][0]
    x, y = TURNS[pin['place'][2]](int(x0) + int(x1), int(y0) + int(y1))
    x, y = x + 2 * int(pin['place'][0]), y + 2 * int(pin['place'][1])
    if x % 2 or y % 2:
        return None
    return x // 2, y // 2


def check_pin_table(final, path):
    """Every signal pin at the centre, layer, edge and order that the
    table gives, as the hand-off pin table measures them."""
    table = read_pin_table(path, final.scale)
    die = final.die_units
    found = {}
    for name, pin in sorted(final.pins.items()):
        if pin['supply']:
            continue
        centre = pin_centre(pin)
        if centre is None:
            fault('pins: %s has no single placed shape with a centre in whole DEF units' % name)
            continue
        x, y = centre
        gaps = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        edge = min(('west', 'south', 'east', 'north'), key=lambda side: gaps[side])
        found[name] = {'direction': pin['direction'], 'edge': edge, 'centre': centre,
                       'layer': ' and '.join(pin['layers']) or 'no layer',
                       'along': y if edge in ('west', 'east') else x}
    for edge in ('west', 'south', 'east', 'north'):
        names = sorted((pin['along'], name) for name, pin in found.items() if pin['edge'] == edge)
        for order, (_, name) in enumerate(names, 1):
            found[name]['order'] = order

    missing = sorted(set(table) - set(found) - {name for name in final.pins if not final.pins[name]['supply']})
    extra = sorted(set(found) - set(table))
    if missing:
        fault('pins: %d pins of the table are not in the layout, such as %s' % (len(missing), missing[0]))
    if extra:
        fault('pins: %d pins of the layout are not in the table, such as %s' % (len(extra), extra[0]))

    def um(point):
        return '(%.3f, %.3f) um' % (point[0] / final.scale, point[1] / final.scale)

    differ = {}
    for name in sorted(set(table) & set(found), key=natural):
        want, have = table[name], found[name]
        for item, shown in (('centre', um), ('layer', str), ('edge', str), ('order', str), ('direction', str)):
            if want[item] != have[item]:
                differ.setdefault(item, []).append('pins: %s %s %s, table %s'
                                                   % (name, item, shown(have[item]), shown(want[item])))
    for item in ('centre', 'layer', 'edge', 'order', 'direction'):
        lines = differ.get(item, [])
        for text in lines[:PIN_FAULTS_SHOWN]:
            fault(text)
        if len(lines) > PIN_FAULTS_SHOWN:
            fault('pins: %d more pins differ from the table in %s' % (len(lines) - PIN_FAULTS_SHOWN, item))
    print('pins: %d signal pins against %d rows of %s in centre, layer, edge, order and direction, %d differ'
          % (len(found), len(table), os.path.basename(path), len({text.split()[1] for lines in differ.values()
                                                                   for text in lines})))


def die_area_goal(path):
    """(min, max) of the die_area_um2 goal of a sign-off configuration."""
    try:
        with open(path, 'rb') as config:
            goals = [goal for goal in tomllib.load(config).get('goal', []) if goal.get('figure') == 'die_area_um2']
    except (OSError, tomllib.TOMLDecodeError) as error:
        fault('outline: %s unread: %s' % (path, error))
        return None
    if len(goals) != 1 or not isinstance(goals[0].get('min'), (int, float)) \
            or not isinstance(goals[0].get('max'), (int, float)):
        fault('outline: %s holds %d die_area_um2 goals, expected one with min and max, so the outline is not frozen'
              % (path, len(goals)))
        return None
    return goals[0]['min'], goals[0]['max']


def check_die_and_grid(final, area_goal_path):
    width, height = final.die[2] - final.die[0], final.die[3] - final.die[1]
    if area_goal_path is None:
        want = [int(Decimal(value) * Decimal(int(final.scale))) for value in B0_DIE_AREA]
        if final.die_units != want:
            fault('outline: die area ( %d %d ) ( %d %d ), B0\'s ( %d %d ) ( %d %d )' % tuple(final.die_units + want))
        print('outline: die %.2f x %.2f um, B0\'s %s x %s um' % (width, height, B0_DIE_AREA[2], B0_DIE_AREA[3]))
    else:
        goal = die_area_goal(area_goal_path)
        if goal is not None:
            if final.die[0] != 0 or final.die[1] != 0 or not goal[0] <= width * height <= goal[1]:
                fault('outline: die ( %.2f %.2f ) ( %.2f %.2f ), %.0f um2, goal %s to %s um2 of %s'
                      % tuple(final.die + [width * height, goal[0], goal[1], os.path.basename(area_goal_path)]))
            print('outline: die %.2f x %.2f um, %.0f um2, goal %s to %s um2'
                  % (width, height, width * height, goal[0], goal[1]))

    # A strap is a stripe of some width between two points, a rail a
    # followpin; vias and patches at macro pins are neither.
    supplies = 0
    for entry in entries(section(final.text, 'SPECIALNETS')):
        use = re.search(r'\+ USE (\w+)', entry)
        if not use or use.group(1) not in ('POWER', 'GROUND'):
            continue
        supplies += 1
        name = entry.split()[0]
        straps = set()
        rails = set()
        for line in entry.split('\n'):
            found = re.search(r'(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) (.*)$', line)
            if not found:
                continue
            layer, width, shape, rest = found.groups()
            points = re.findall(r'\( [-\d*]+ [-\d*]+(?: -?\d+)? \)', rest)
            via = rest.rsplit(')', 1)[-1].strip(' ;')
            if int(width) == 0 or len(points) < 2 or via:
                continue
            if shape == 'STRIPE':
                straps.add(layer)
            elif shape == 'FOLLOWPIN':
                rails.add(layer)
        if sorted(straps) != sorted(B0_STRAP_LAYERS):
            fault('grid: %s straps on %s, B0\'s on %s'
                  % (name, ', '.join(sorted(straps)) or 'no layer', ', '.join(B0_STRAP_LAYERS)))
        if sorted(rails) != sorted(B0_RAIL_LAYERS):
            fault('grid: %s rails on %s, B0\'s on %s'
                  % (name, ', '.join(sorted(rails)) or 'no layer', ', '.join(B0_RAIL_LAYERS)))
        print('grid: %s straps on %s, rails on %s' % (name, ', '.join(sorted(straps)) or 'no layer',
                                                      ', '.join(sorted(rails)) or 'no layer'))
    if supplies != 2:
        fault('grid: %d power and ground nets in %s, expected VDD and VSS' % (supplies, final.path))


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
    """Clock pins of registers and macros in the final layout. The clock
    pins of spare registers, tied low by a tie cell, belong to no tree and
    are counted apart."""
    pins = set()
    tied = set()
    for connections in final.nets.values():
        held = any(final.components.get(component, '').startswith(TIE_CELL_PREFIX) for component, _ in connections)
        for component, pin in connections:
            if component == 'PIN' or pin not in CLOCK_PINS or final.components.get(component) in CLOCK_GATES:
                continue
            (tied if held else pins).add('%s/%s' % (component, pin))
    return pins, tied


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
    expected, tied = clock_pins(final)
    print('clocks: %d clock pins in the trees, %d tied low (spare registers)' % (len(expected), len(tied)))
    for pin in sorted(tied):
        if not pin.startswith(SPARE_PREFIX):
            fault('clocks: clock pin %s is tied low, but its cell is not a spare' % pin)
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
            pin_slews = {pin: values[4] for pin, values in sinks.items()}
            if pin_slews:
                worst_pin = max(pin_slews, key=pin_slews.get)
                print('clocks: %-5s %-4s largest clock-pin slew %.3f ns at %s'
                      % (mode, corner, pin_slews[worst_pin], worst_pin))
                over = sorted(pin for pin, slew in pin_slews.items() if slew > CLOCK_PIN_SLEW)
                if over:
                    fault('clocks: %s %s %d clock pins over the clock-pin slew limit of %.3f ns, such as %s (%.3f ns)'
                          % (mode, corner, len(over), CLOCK_PIN_SLEW, over[0], pin_slews[over[0]]))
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
# Port budgets
# ---------------------------------------------------------------------------

def tcl_words(line):
    words = []
    word = ''
    depth = 0
    for char in line:
        if char in ' \t' and depth == 0:
            if word:
                words.append(word)
            word = ''
            continue
        if char in '{[':
            depth += 1
        elif char in '}]':
            depth -= 1
        word += char
    if depth:
        raise ValueError('unbalanced braces or brackets')
    return words + ([word] if word else [])


def glob_pattern(pattern):
    return re.compile(''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char) for char in pattern) + '$')


def port_patterns(word, variables, depth=0):
    """The get_ports patterns that a Tcl word stands for, or None."""
    if depth > 8:
        return None
    if word.startswith('$'):
        name = word[1:].strip('{}')
        return port_patterns(variables[name], variables, depth + 1) if name in variables else None
    if word in ('[all_inputs]', '[all_outputs]'):
        return [word]
    found = re.fullmatch(r'\[get_ports\s+(.*)\]', word, re.S)
    if not found:
        return None
    patterns = []
    for item in tcl_words(found.group(1)):
        if item.startswith(('-', '$', '[')):
            return None
        patterns.extend(item[1:-1].split() if item.startswith('{') else [item])
    return patterns


COMPUTED = 'computed'


def delay_value(word, variables, depth=0):
    """A delay in ns, COMPUTED for a variable set by expr, or None."""
    try:
        return float(word)
    except ValueError:
        pass
    if depth > 8 or not word.startswith('$'):
        return None
    value = variables.get(word[1:].strip('{}'))
    if value is None:
        return None
    if value.startswith('[expr'):
        return COMPUTED
    return delay_value(value, variables, depth + 1)


def read_max_delays(path, ports):
    """The -max delays of every input and output port in an SDC, with the
    ports whose budget is computed there."""
    with open(path) as sdc:
        text = sdc.read()
    delays = {name: [] for name in ports}
    computed = {}
    variables = {}
    lines = re.sub(r'\\\n', ' ', text).split('\n')
    for number, line in enumerate(lines, 1):
        code = line.split(';#', 1)[0].strip()
        where = '%s:%d' % (os.path.basename(path), number)
        if not code or code.startswith('#'):
            continue
        loop = re.match(r'foreach\s+(\w+)\s+(\[get_ports\s.*\])\s*\{$', code)
        if loop:
            variables[loop.group(1)] = loop.group(2)
            continue
        command = code.split()[0]
        if command == 'set':
            try:
                words = tcl_words(code)
            except ValueError:
                continue
            if len(words) == 3:
                variables[words[1]] = words[2]
            continue
        if command not in ('set_input_delay', 'set_output_delay') or '-max' not in code.split():
            continue
        direction = 'input' if command == 'set_input_delay' else 'output'
        try:
            words = tcl_words(code)
        except ValueError as error:
            fault('sdc: %s: unparsed -max line (%s): %s' % (where, error, code))
            continue
        value = delay_value(words[words.index('-max') + 1], variables) if words[-1] != '-max' else None
        patterns = port_patterns(words[-1], variables)
        if value is None or patterns is None:
            fault('sdc: %s: unparsed -max line, %s: %s'
                  % (where, 'no numeric delay' if value is None else 'no port pattern', code))
            continue
        for pattern in patterns:
            if pattern == '[all_inputs]' or pattern == '[all_outputs]':
                matched = [name for name, way in ports.items() if '[all_%ss]' % way == pattern]
            else:
                compiled = glob_pattern(pattern)
                matched = [name for name in ports if compiled.match(name)]
            if not matched:
                fault('sdc: %s: port pattern %s matches no port' % (where, pattern))
            for name in matched:
                if ports[name] != direction:
                    continue
                if value is COMPUTED:
                    computed[name] = where
                else:
                    delays[name].append((value, where))
    return delays, computed


def budget_group(name, direction):
    if name in UNBUDGETED_PORTS:
        return None
    for group, way, prefix, _, _ in PORT_BUDGETS:
        if way == direction and name.startswith(prefix):
            return group
    return None


def ns(value):
    text = ('%.3f' % value).rstrip('0')
    return text + '0' if text.endswith('.') else text


def check_port_budgets(final, sdc, revision):
    ports = {name: pin['direction'] for name, pin in final.pins.items()
             if not pin['supply'] and pin['direction'] in ('input', 'output')}
    delays, computed = read_max_delays(sdc, ports)
    for group, direction, _, base, eco in PORT_BUDGETS:
        target = base if revision == 'base' else eco
        members = sorted(name for name, way in ports.items() if budget_group(name, way) == group)
        if not members:
            fault('sdc: no port of the %s in %s' % (group, os.path.basename(final.path)))
            continue
        own = sorted(name for name in members if name in computed)
        if own:
            fault('sdc: %s: the -max delay of %d %s is computed, not given, such as %s at %s'
                  % (os.path.basename(sdc), len(own), group, own[0], computed[own[0]]))
        missing = [name for name in members if not delays[name] and name not in computed]
        if missing:
            fault('sdc: %s: %d of %d %s have no -max %s delay, such as %s'
                  % (os.path.basename(sdc), len(missing), len(members), group, direction, missing[0]))
        values = {}
        for name in members:
            for value, where in delays[name]:
                values.setdefault(value, set()).add(where)
        for value in sorted(values):
            if abs(value - target) > 1e-6:
                fault('sdc: %s -max %s ns at %s, target %s ns'
                      % (group, ns(value), ', '.join(sorted(values[value])), ns(target)))
        given = ', '.join(ns(value) for value in sorted(values))
        print('sdc: %-16s %s, target %s ns, %d port%s (%s)'
              % (group, '-max %s ns' % given if given else 'no -max', ns(target), len(members),
                 's' if len(members) > 1 else '', os.path.basename(sdc)))
    others = sorted(computed)
    if others:
        print('sdc: %d ports outside these groups have a computed -max delay, which is not checked here, such as %s'
              % (len(others), others[0]))


# ---------------------------------------------------------------------------
# Frozen parts of the ECO revision
# ---------------------------------------------------------------------------

def check_frozen(final, base, library):
    """Pins other than the peak bus, SRAMs and clock-tree cells as the base
    revision has them."""
    moved = sorted(pin for pin in base.pins if not pin.startswith('pk_')
                   and (pin not in final.pins or final.pins[pin]['entry'] != base.pins[pin]['entry']))
    extra = sorted(pin for pin in final.pins if pin not in base.pins)
    if moved:
        fault('frozen: %d pins differ from the base or are missing, such as %s' % (len(moved), moved[0]))
    if extra:
        fault('frozen: %d pins not in the base, such as %s' % (len(extra), extra[0]))

    macros = sorted(cell for cell, master in base.components.items() if library.classes.get(master) == 'BLOCK')
    changed = [cell for cell in macros if final.components.get(cell) != base.components[cell]
               or final.places.get(cell) != base.places[cell]]
    for cell in changed:
        fault('frozen: SRAM %s is %s, in the base %s' % (cell, describe(final, cell), describe(base, cell)))

    base_tree = clock_tree(base, library)
    final_tree = clock_tree(final, library)
    differ = sorted(cell for cell in base_tree & final_tree if final.components[cell] != base.components[cell]
                    or final.places[cell] != base.places[cell])
    for cell in differ[:5]:
        fault('frozen: clock-tree cell %s is %s, in the base %s' % (cell, describe(final, cell), describe(base, cell)))
    if len(differ) > 5:
        fault('frozen: %d more clock-tree cells differ from the base' % (len(differ) - 5))
    lost = sorted(base_tree - final_tree)
    added = sorted(final_tree - base_tree)
    if lost:
        fault('frozen: %d clock-tree cells of the base are not in the tree, such as %s' % (len(lost), lost[0]))
    if added:
        fault('frozen: %d clock-tree cells are not in the tree of the base, such as %s' % (len(added), added[0]))
    if len(final_tree) != len(base_tree):
        fault('frozen: %d clock-tree cells %s than in the base (%d against %d)'
              % (abs(len(final_tree) - len(base_tree)), 'more' if len(final_tree) > len(base_tree) else 'fewer',
                 len(final_tree), len(base_tree)))
    print('frozen: against the base %s, %d other pins, %d SRAMs and %d clock-tree cells (buffers, inverters and'
          ' clock gates from the clock ports to the register and SRAM clock pins)'
          % (base.path, len([pin for pin in base.pins if not pin.startswith('pk_')]), len(macros), len(base_tree)))


def describe(layout, cell):
    place = layout.places.get(cell)
    if cell not in layout.components:
        return 'missing'
    if place is None:
        return '%s, unplaced' % layout.components[cell]
    return '%s at (%.3f, %.3f) %s' % (layout.components[cell], int(place[1]) / layout.scale,
                                      int(place[2]) / layout.scale, place[3])


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--revision', choices=sorted(SIDES), default='base')
    parser.add_argument('--base-final', help='final DEF of the base revision, for the ECO revision')
    parser.add_argument('--die-area-goal', help='sign-off configuration whose die_area_um2 goal holds the die')
    parser.add_argument('--pin-table', required=True, help='pin centres of the floorplan, as the hand-off writes them')
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--reports', required=True)
    parser.add_argument('--mode', nargs='+', required=True, help='NAME=SDC')
    parser.add_argument('--corners', nargs='+', required=True)
    arguments = parser.parse_args()
    if (arguments.revision == 'eco') != (arguments.base_final is not None):
        sys.exit('check_targets: --base-final goes with --revision eco, and only with it')

    modes = []
    for item in arguments.mode:
        if '=' not in item:
            sys.exit('check_targets: --mode takes NAME=SDC, not ' + item)
        modes.append(tuple(item.split('=', 1)))
    functional = [sdc for mode, sdc in modes if mode == 'func']
    if len(functional) != 1:
        fault('inputs: %d SDC files of mode func, expected one' % len(functional))
    for path in [arguments.pin_table, arguments.floorplan, arguments.final, arguments.gds, arguments.map] + arguments.lef + \
            [sdc for _, sdc in modes] + ([arguments.base_final] if arguments.base_final else []):
        if not os.path.isfile(path):
            fault('inputs: no file %s' % path)
    if faults:
        report_faults()

    library = Library(arguments.lef)
    floorplan = Layout(arguments.floorplan, library)
    final = Layout(arguments.final, library)
    print('revision: %s, %s' % (arguments.revision, arguments.final))
    check_outline(floorplan, library.sizes)
    check_pins(final, arguments.revision)
    check_pin_table(final, arguments.pin_table)
    check_die_and_grid(final, arguments.die_area_goal)
    check_port_budgets(final, functional[0], arguments.revision)
    if arguments.base_final:
        check_frozen(final, Layout(arguments.base_final, library), library)
    check_chip_layers(final, library.chip_vias, arguments.gds, arguments.map)
    check_clocks(final, arguments.reports, modes, arguments.corners)
    report_faults()


def report_faults():
    for text in faults:
        print('FAULT ' + text)
    print('check_targets: %d faults' % len(faults))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
