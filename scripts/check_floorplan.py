#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Placed pfe held to its floorplan and scan targets
# ===========================================================================
"""Usage: check_floorplan.py --settings TCL --lef-dir KIT --floorplan DEF --placed DEF --chains TSV [--part PART]"""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# From the specification, sections 5 and 6, and the scan plan. The outline
# is rounded to whole rows and sites, which moves utilization a little.
START_UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
CORE_ASPECT = 3.0
ASPECT_TOLERANCE = 0.02
PIN_CHANNEL = 80.0
JOINT = 40.0
FIFO_HALO = 20.0
FIFO_CHANNEL = 80.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
SUPPLY_PIN_LAYERS = ['TopMetal1']
MANUFACTURING_GRID = 0.005
OUTLINE_TOLERANCE = 0.005
PIN_TOLERANCE = 0.005

# Strip along the north edge of columns_south, over the columns and their
# halo: 60 um of west pins, three trunk lines 15 um apart and 10 um margins.
WEST_STRIP = 120.0
ARRANGEMENTS = ('columns_fifo_under', 'columns_south')

# Set from the part's settings
LINE_BUFFER = None
FIFO = None
WEST_PINS = ('clk', 'axi_clk', 'rd_clk', 'rst_n', 'axi_rst_n', 'rd_rst_n', 'axi_', 'scan_', 'test_mode')

faults = []


def fault(text):
    faults.append(text)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_settings(path):
    """Plain values, and tables of one entry a line between braces."""
    settings = {}
    table = None
    with open(path) as tcl:
        for line in tcl:
            if table is not None:
                if line.strip() == '}':
                    settings[table[0]] = table[1]
                    table = None
                    continue
                found = re.match(r'^\s*(\w+)\s+(.+?)\s*$', line)
                if not found:
                    sys.exit('check_floorplan: unreadable line in the table %s of %s: %s' % (
                        table[0], path, line.strip()))
                table[1][found.group(1)] = found.group(2).strip('"{}')
                continue
            found = re.match(r'^set\s+(\w+)\s+\{\s*$', line)
            if found:
                table = (found.group(1), {})
                continue
            found = re.match(r'^set\s+(\w+)\s+(\S+)\s*$', line)
            if found:
                settings[found.group(1)] = found.group(2).strip('"{}')
    if table is not None:
        sys.exit('check_floorplan: the table %s of %s is not closed' % (table[0], path))
    return settings


def part_settings(settings, part):
    """The part's entry of each table that the floorplan stage reads."""
    chosen = {}
    for name, key in (('line_buffer_masters', 'line_buffer_master'), ('macro_arrangements', 'macro_arrangement'),
                      ('frozen_outlines', 'frozen_outline'), ('pin_tables', 'pin_table')):
        table = settings.get(name)
        if not isinstance(table, dict):
            sys.exit('check_floorplan: no table %s in the settings' % name)
        if part not in table:
            sys.exit('check_floorplan: the table %s of the settings has no part %s' % (name, part))
        chosen[key] = table[part]
    if 'fifo_master' not in settings:
        sys.exit('check_floorplan: no fifo_master in the settings')
    chosen['fifo_master'] = settings['fifo_master']
    return chosen


def read_pin_table(path):
    places = {}
    try:
        with open(path) as table:
            lines = [line.strip() for line in table if line.strip() and not line.startswith('#')]
    except OSError as error:
        sys.exit('check_floorplan: cannot read the pin table %s (%s)' % (path, error.strerror))
    if not lines or not lines[0].startswith('pin,direction,edge,order,layer,x,y'):
        sys.exit('check_floorplan: %s has no header line' % path)
    for line in lines[1:]:
        fields = line.split(',')
        try:
            places[fields[0]] = (fields[2], fields[4], float(fields[5]), float(fields[6]))
        except (IndexError, ValueError):
            sys.exit('check_floorplan: unreadable line in %s: %s' % (path, line))
    return places


def read_lef_sizes(kit):
    sizes = {}
    files = glob.glob(os.path.join(kit, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef'))
    files += [os.path.join(kit, 'sg13g2_sram', 'lef', name + '.lef') for name in (LINE_BUFFER, FIFO)]
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r'\s*MACRO\s+(\S+)', line)
                if found:
                    macro = found.group(1)
                found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    if LINE_BUFFER not in sizes or FIFO not in sizes or len(sizes) < 10:
        sys.exit('check_floorplan: cell sizes missing from the LEF files under ' + kit)
    return sizes


def sections(text):
    parts = {}
    for name in ('COMPONENTS', 'PINS', 'BLOCKAGES', 'NETS', 'SPECIALNETS'):
        found = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.S | re.M)
        parts[name] = found.group(1) if found else ''
    return parts


def entries(section):
    return [entry.strip() for entry in re.split(r'^\s*- ', section, flags=re.M) if entry.strip()]


def plain(name):
    return name.replace('\\', '')


class Layout:
    def __init__(self, path, sizes):
        with open(path) as def_file:
            self.text = def_file.read()
        units = re.search(r'UNITS DISTANCE MICRONS (\d+)', self.text)
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', self.text)
        if not units or not die:
            sys.exit('check_floorplan: no units or die area in ' + path)
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]

        rows = re.findall(r'^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)', self.text, re.M)
        if not rows:
            sys.exit('check_floorplan: no rows in ' + path)
        xs = [int(x) for x, _, _, _, _ in rows]
        ys = [int(y) for _, y, _, _, _ in rows]
        ends = [int(x) + int(count) * int(step) for x, _, _, count, step in rows]
        row_height = sizes['sg13g2_inv_1'][1]
        self.core = [min(xs) / self.scale, min(ys) / self.scale,
                     max(ends) / self.scale, max(ys) / self.scale + row_height]

        parts = sections(self.text)
        self.components = {}
        self.unplaced = []
        for entry in entries(parts['COMPONENTS']):
            name, master = entry.split()[:2]
            if master not in sizes:
                sys.exit('check_floorplan: no size for cell ' + master)
            width, height = sizes[master]
            component = {'master': master, 'orient': None, 'box': None, 'area': width * height}
            self.components[plain(name)] = component
            found = re.search(r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
            if not found:
                self.unplaced.append(plain(name))
                continue
            x, y, orient = found.groups()
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x0, y0 = int(x) / self.scale, int(y) / self.scale
            component['orient'] = orient
            component['box'] = (x0, y0, x0 + width, y0 + height)

        self.pins = {}
        for entry in entries(parts['PINS']):
            name = entry.split()[0]
            layers = re.findall(r'\+ LAYER (\S+)', entry)
            shapes = re.findall(r'\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            reach = max([abs(int(value)) for shape in shapes for value in shape] + [0]) / self.scale
            placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
            point = (int(placed.group(1)) / self.scale, int(placed.group(2)) / self.scale) if placed else None
            self.pins[plain(name)] = {'layers': layers, 'point': point, 'reach': reach,
                                      'special': '+ SPECIAL' in entry}

        self.blockages = []
        for entry in entries(parts['BLOCKAGES']):
            found = re.match(r'PLACEMENT( \+ SOFT)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            if found:
                box = tuple(int(value) / self.scale for value in found.groups()[1:])
                self.blockages.append({'soft': bool(found.group(1)), 'box': box})

        self.nets = {}
        for entry in entries(parts['NETS']):
            name = entry.split()[0]
            self.nets[plain(name)] = [(plain(component), pin)
                                      for component, pin in re.findall(r'\( (\S+) (\S+) \)', entry)]
        self.net_of = {}
        for net, connections in self.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
        self.special_layers = set(re.findall(r'(?:ROUTED|NEW) (\w+)', parts['SPECIALNETS']))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def on_grid(value):
    steps = value / MANUFACTURING_GRID
    return abs(steps - round(steps)) < 1e-6


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_settings(settings):
    def number(name):
        if name not in settings:
            fault('settings: %s is not set' % name)
            return None
        try:
            return float(settings[name])
        except ValueError:
            fault('settings: %s is %s, not a number' % (name, settings[name]))
            return None

    if number('start_utilization') not in (None, START_UTILIZATION):
        fault('settings: start_utilization is %s, target %.2f' % (settings['start_utilization'], START_UTILIZATION))
    if number('core_aspect') not in (None, CORE_ASPECT):
        fault('settings: core_aspect is %s, target %.1f' % (settings['core_aspect'], CORE_ASPECT))
    if number('scan_chain_count') not in (None, SCAN_CHAINS):
        fault('settings: scan_chain_count is %s, target %d' % (settings['scan_chain_count'], SCAN_CHAINS))
    channel = number('line_buffer_channel')
    if channel is not None and channel < PIN_CHANNEL:
        fault('settings: line_buffer_channel is %.1f um, target %.0f um' % (channel, PIN_CHANNEL))
    joint = number('line_buffer_joint')
    if joint is not None and joint < JOINT:
        fault('settings: line_buffer_joint is %.1f um, target %.0f um' % (joint, JOINT))
    halo = number('fifo_halo')
    if halo is not None and halo < FIFO_HALO:
        fault('settings: fifo_halo is %.1f um, target %.0f um' % (halo, FIFO_HALO))
    channel = number('fifo_channel')
    if channel is not None and channel < FIFO_CHANNEL:
        fault('settings: fifo_channel is %.1f um, target %.0f um' % (channel, FIFO_CHANNEL))
    number('line_buffer_halo')
    expected = '%s-%s' % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1])
    if settings.get('signal_layers') != expected:
        fault('settings: signal_layers is %s, target %s' % (settings.get('signal_layers'), expected))
    for name in ('pin_hor_layer', 'pin_ver_layer'):
        if settings.get(name) not in SIGNAL_LAYERS:
            fault('settings: %s is %s, outside %s' % (name, settings.get(name), expected))


def check_outline(floorplan, sizes, settings, arrangement, frozen):
    core = floorplan.core
    width, height = core[2] - core[0], core[3] - core[1]
    line_buffer_halo = float(settings.get('line_buffer_halo', 0))
    column = 4 * sizes[LINE_BUFFER][1] + 2 * PIN_CHANNEL + JOINT

    # C0: a line-buffer column and its halo over the FIFO channel, the FIFO
    # halo and a FIFO SRAM on the south edge.
    if arrangement == 'columns_fifo_under':
        least = column + line_buffer_halo + FIFO_CHANNEL + FIFO_HALO + sizes[FIFO][1]
        if height < least - 1e-6:
            fault('outline: core height %.1f um, below the %.1f um of a line-buffer column, the FIFO channel and a'
                  ' FIFO SRAM' % (height, least))

    # D0: a column and its halo under the north strip, and two columns
    # with the FIFO pair and its halos between them.
    if arrangement == 'columns_south':
        least = max(column + line_buffer_halo + WEST_STRIP, sizes[FIFO][1] + FIFO_HALO + FIFO_CHANNEL)
        if height < least - 1e-6:
            fault('outline: core height %.1f um, below the %.1f um of a line-buffer column under the west pins and'
                  ' the clock trunks' % (height, least))
        least = 2 * (sizes[LINE_BUFFER][0] + line_buffer_halo) + 2 * (sizes[FIFO][0] + 2 * FIFO_HALO)
        if width < least - 1e-6:
            fault('outline: core width %.1f um, below the %.1f um of two line-buffer columns with the FIFO pair'
                  ' between them' % (width, least))

    try:
        frozen_width, frozen_height = (float(value) for value in frozen.split())
    except ValueError:
        frozen_width = frozen_height = None
        fault('settings: frozen outline "%s" is not a width and a height' % frozen)
    if frozen_width is not None and (abs(width - frozen_width) > OUTLINE_TOLERANCE or
                                     abs(height - frozen_height) > OUTLINE_TOLERANCE):
        fault('outline: core %.2f x %.2f um, frozen at %.2f x %.2f um' % (width, height, frozen_width, frozen_height))

    aspect = width / height
    if abs(aspect - CORE_ASPECT) > ASPECT_TOLERANCE * CORE_ASPECT:
        fault('outline: core aspect %.3f (%.1f x %.1f um), target %.1f' % (aspect, width, height, CORE_ASPECT))
    area = sum(component['area'] for component in floorplan.components.values())
    utilization = area / (width * height)
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fault('outline: starting utilization %.1f%%, target %.0f%%' % (100 * utilization, 100 * START_UTILIZATION))
    return utilization

def macros_of(layout):
    line_buffers = {}
    fifos = {}
    for name, component in layout.components.items():
        if component['master'] == LINE_BUFFER:
            found = re.search(r'g_bank\W*(\d+)', name)
            if not found:
                fault('macros: no bank number in %s' % name)
                continue
            line_buffers[int(found.group(1))] = (name, component)
        elif component['master'] == FIFO:
            fifos[name] = component
    return line_buffers, fifos


def check_macros(layout, settings, arrangement):
    line_buffers, fifos = macros_of(layout)
    if sorted(line_buffers) != list(range(8)):
        fault('macros: line-buffer banks %s, target 0 to 7' % sorted(line_buffers))
    if len(fifos) != 2:
        fault('macros: %d FIFO SRAMs, target 2' % len(fifos))

    core = layout.core
    for name, component in list(line_buffers.values()) + list(fifos.items()):
        box = component['box']
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fault('macros: %s lies outside the core' % name)
        if not (on_grid(box[0]) and on_grid(box[1])):
            fault('macros: %s is off the manufacturing grid' % name)

    middle = (core[0] + core[2]) / 2
    columns = {'west': [], 'east': []}
    for bank, (name, component) in line_buffers.items():
        side = 'west' if component['box'][0] < middle else 'east'
        if (bank < 4) != (side == 'west'):
            fault('macros: bank %d stands in the %s column; banks 0-3 stand west, 4-7 east' % (bank, side))
        columns[side].append((bank, component))

    # Top to bottom a column holds a pair, the joint and a pair; the upper
    # SRAM of a pair is R0 (pins down), the lower MX (pins up).
    for side, members in columns.items():
        members.sort(key=lambda item: -item[1]['box'][1])
        if len(members) != 4:
            continue
        for position, (bank, component) in enumerate(members):
            wanted = 'N' if position % 2 == 0 else 'FS'
            if component['orient'] != wanted:
                fault('macros: bank %d is %s, the %s SRAM of its pair must be %s' % (
                    bank, component['orient'], 'upper' if wanted == 'N' else 'lower',
                    'R0 (N)' if wanted == 'N' else 'MX (FS)'))
        for position in range(3):
            upper = members[position][1]['box']
            lower = members[position + 1][1]['box']
            gap = upper[1] - lower[3]
            target = JOINT if position == 1 else PIN_CHANNEL
            kind = 'joint' if position == 1 else 'pin channel'
            if gap < target - 1e-6:
                fault('macros: %s between banks %d and %d is %.1f um, target %.0f um' % (
                    kind, members[position][0], members[position + 1][0], gap, target))

        # Flush with its side of the core, and with the north edge, or the
        # south edge in columns_south.
        boxes = [component['box'] for _, component in members]
        offset = min(box[0] for box in boxes) - core[0] if side == 'west' else core[2] - max(box[2] for box in boxes)
        if offset > MANUFACTURING_GRID + 1e-6:
            fault('macros: the %s column stands %.1f um in from the %s edge of the core' % (side, offset, side))
        if arrangement == 'columns_south':
            offset = boxes[-1][1] - core[1]
            if offset > MANUFACTURING_GRID + 1e-6:
                fault('macros: the %s column stands %.1f um above the south edge of the core' % (side, offset))
        else:
            offset = core[3] - boxes[0][3]
            if offset > MANUFACTURING_GRID + 1e-6:
                fault('macros: the %s column stands %.1f um below the north edge of the core' % (side, offset))

    fifo_boxes = []
    for name, component in fifos.items():
        if component['orient'] != 'FS':
            fault('macros: FIFO SRAM %s is %s, must be MX (FS) with its pins facing north' % (name, component['orient']))
        if abs(component['box'][1] - core[1]) > 1e-6:
            fault('macros: FIFO SRAM %s stands %.1f um above the south edge of the core' % (
                name, component['box'][1] - core[1]))
        fifo_boxes.append(component['box'])
    line_buffer_halo = float(settings.get('line_buffer_halo', 0))
    if len(fifo_boxes) == 2:
        if abs(fifo_boxes[0][1] - fifo_boxes[1][1]) > 1e-6:
            fault('macros: the FIFO SRAMs do not stand side by side')
        if arrangement == 'columns_fifo_under':
            lowest_bank = min((component['box'][1] for _, component in line_buffers.values()), default=core[3])
            free = lowest_bank - line_buffer_halo - FIFO_HALO - max(box[3] for box in fifo_boxes)
            if free < FIFO_CHANNEL - 1e-6:
                fault('macros: %.1f um between the FIFO SRAMs and the line-buffer columns, less halos, target a %.0f um'
                      ' channel' % (free, FIFO_CHANNEL))

    # columns_south: the pair stands between the columns, each SRAM's halo
    # clear of the column's, with its channel free up to the north strip.
    if arrangement == 'columns_south' and fifo_boxes:
        west_edge = max((box[2] for box in (component['box'] for _, component in columns['west'])), default=core[0])
        east_edge = min((box[0] for box in (component['box'] for _, component in columns['east'])), default=core[2])
        free = {'west': min(box[0] for box in fifo_boxes) - west_edge,
                'east': east_edge - max(box[2] for box in fifo_boxes)}
        for side, distance in free.items():
            if distance < line_buffer_halo + FIFO_HALO - 1e-6:
                fault('macros: the FIFO pair stands %.1f um from the %s column, target its %.0f um halo and the'
                      ' column\'s %.0f um' % (distance, side, FIFO_HALO, line_buffer_halo))
        free = core[3] - max(box[3] for box in fifo_boxes) - FIFO_HALO
        if free < FIFO_CHANNEL - 1e-6:
            fault('macros: %.1f um over the FIFO SRAMs, less their halo, target a %.0f um channel' % (free, FIFO_CHANNEL))
        centre = (min(box[0] for box in fifo_boxes) + max(box[2] for box in fifo_boxes)) / 2
        if abs(centre - middle) > FIFO_HALO:
            fault('macros: the FIFO pair is centred %.1f um off the middle of the core' % (centre - middle))
    return line_buffers, fifos

def check_keepouts(layout, settings, line_buffers, fifos):
    line_buffer_halo = float(settings.get('line_buffer_halo', 0))
    fifo_halo = float(settings.get('fifo_halo', 0))
    macros = [(name, component, line_buffer_halo) for name, component in line_buffers.values()]
    macros += [(name, component, fifo_halo) for name, component in fifos.items()]
    cells = [(name, component['box']) for name, component in layout.components.items()
             if component['master'] not in (LINE_BUFFER, FIFO) and component['box'] is not None]
    for name, component, halo in macros:
        zone = grow(component['box'], halo - 1e-3)
        inside = [cell for cell, box in cells if overlap(box, zone)]
        if inside:
            fault('keep-out: %d cells inside the %.0f um halo of %s, such as %s' % (
                len(inside), halo, name, inside[0]))

    # Each pin channel of a column opens toward the compute core, and a
    # soft blockage must sit at that mouth.
    middle = (layout.core[0] + layout.core[2]) / 2
    soft = [blockage['box'] for blockage in layout.blockages if blockage['soft']]
    for side in ('west', 'east'):
        members = sorted((component['box'] for _, component in line_buffers.values()
                          if (component['box'][0] < middle) == (side == 'west')), key=lambda box: -box[1])
        for upper, lower in ((0, 1), (2, 3)):
            if len(members) < 4:
                break
            mouth_x = members[upper][2] if side == 'west' else members[upper][0]
            mouth = (mouth_x - 1, members[lower][3], mouth_x + 1, members[upper][1])
            if not any(overlap(box, mouth) for box in soft):
                fault('keep-out: no soft blockage at the mouth of the %s pin channel %d' % (side, upper // 2))


def check_pins(layout, line_buffers, fifos, settings, arrangement, table):
    die = layout.die
    west_column = [component['box'][2] for _, component in line_buffers.values() if component['box'][0] < die[2] / 2]
    east_column = [component['box'][0] for _, component in line_buffers.values() if component['box'][0] >= die[2] / 2]
    fifo_east = max((component['box'][2] for component in fifos.values()), default=die[0])
    line_buffer_halo = float(settings.get('line_buffer_halo', 0))
    column_top = max((component['box'][3] for _, component in line_buffers.values()), default=die[1])
    column_bottom = min((component['box'][1] for _, component in line_buffers.values()), default=die[3])
    for name, pin in layout.pins.items():
        if pin['special']:
            bad = [layer for layer in pin['layers'] if layer not in SUPPLY_PIN_LAYERS]
            if bad:
                fault('layers: supply pin %s on %s, target %s' % (name, ','.join(sorted(set(bad))), SUPPLY_PIN_LAYERS[0]))
            continue
        bad = [layer for layer in pin['layers'] if layer not in SIGNAL_LAYERS]
        if bad:
            fault('layers: pin %s on %s, outside Metal1-Metal5' % (name, ','.join(sorted(set(bad)))))
        if pin['point'] is None:
            fault('pins: %s is not placed' % name)
            continue
        x, y = pin['point']
        reach = pin['reach'] + 1e-6
        edge = ('west' if abs(x - die[0]) <= reach else 'east' if abs(x - die[2]) <= reach else
                'south' if abs(y - die[1]) <= reach else 'north' if abs(y - die[3]) <= reach else 'inside')

        if name not in table:
            fault('pins: %s is missing from the pin table' % name)
        else:
            table_edge, table_layer, table_x, table_y = table[name]
            if (abs(x - table_x) > PIN_TOLERANCE or abs(y - table_y) > PIN_TOLERANCE or
                    pin['layers'] != [table_layer]):
                fault('pins: %s at (%.3f, %.3f) um on %s, the pin table has (%.3f, %.3f) um on %s' % (
                    name, x, y, ','.join(pin['layers']), table_x, table_y, table_layer))

        if name.startswith('pix_'):
            wanted = 'north'
            if edge == wanted and west_column and east_column and not (max(west_column) <= x <= min(east_column)):
                fault('pins: %s at x %.1f um is not over the compute core' % (name, x))
        elif name.startswith('pk_'):
            wanted = 'south'
            if edge == wanted and x < fifo_east:
                fault('pins: %s at x %.1f um is not east of the FIFO SRAMs, under the readout stage' % (name, x))
        elif name.startswith(WEST_PINS):
            wanted = 'west'
            if edge == wanted and line_buffers:
                if arrangement == 'columns_south' and y < column_top + line_buffer_halo:
                    fault('pins: %s at y %.1f um is not in the strip over the line-buffer columns' % (name, y))
                if arrangement == 'columns_fifo_under' and y > column_bottom - line_buffer_halo:
                    fault('pins: %s at y %.1f um is not under the line-buffer column' % (name, y))
        else:
            fault('pins: %s belongs to no interface' % name)
            continue
        if edge != wanted:
            fault('pins: %s on the %s edge, must be %s' % (name, edge, wanted))
    for name in sorted(set(table) - set(layout.pins)):
        fault('pins: %s of the pin table is not in the layout' % name)

def check_layers(layout):
    if 'TopMetal2' in layout.text:
        fault('layers: TopMetal2 is used; it belongs to the chip')
    bad = sorted(layer for layer in layout.special_layers if layer not in SIGNAL_LAYERS + SUPPLY_PIN_LAYERS)
    if bad:
        fault('layers: supply wires on %s' % ', '.join(bad))
    wires = set(re.findall(r'(?:ROUTED|NEW) (\w+)', sections(layout.text)['NETS']))
    bad = sorted(layer for layer in wires if layer not in SIGNAL_LAYERS)
    if bad:
        fault('layers: signal wires on %s' % ', '.join(bad))


def driver_of(layout, net):
    for component, pin in layout.nets.get(net, []):
        if component == 'PIN':
            continue
        master = layout.components.get(component, {}).get('master', '')
        if pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'):
            return component, pin, master
    return None


def clock_of(layout, flop):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = layout.net_of.get((flop, 'CLK'))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for component, pin in layout.nets.get(net, []) if component == 'PIN']
        if ports:
            return ports[0]
        driver = driver_of(layout, net)
        if driver is None:
            return None
        component, _, master = driver
        if re.match(r'sg13g2_(buf|inv)_', master):
            net = layout.net_of.get((component, 'A'))
        elif master.startswith('sg13g2_slgcp'):
            net = layout.net_of.get((component, 'CLK'))
        else:
            return None
    return None


def reaches(layout, net, target):
    """Whether net reaches the pin target directly, through buffers or through
    an even number of inverters, as repair leaves them."""
    seen = set()
    todo = [(net, False)]
    while todo:
        net, inverted = todo.pop()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for component, pin in layout.nets.get(net, []):
            if (component, pin) == target and not inverted:
                return True
            master = layout.components.get(component, {}).get('master', '')
            if pin == 'A' and master.startswith('sg13g2_buf_'):
                todo.append((layout.net_of.get((component, 'X')), inverted))
            elif pin == 'A' and master.startswith('sg13g2_inv_'):
                todo.append((layout.net_of.get((component, 'Y')), not inverted))
    return False


def only_data_reader(layout, flop, chain_members):
    """The flop that alone reads this flop, at its data pin, if any. Buffers
    and inverters of repair are looked through; ports and scan inputs are
    not readers."""
    readers = []
    seen = set()
    todo = [layout.net_of.get((flop, pin)) for pin in ('Q', 'Q_N')]
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, load_pin in layout.nets[net]:
            if component in (flop, 'PIN') or load_pin == 'SCD':
                continue
            master = layout.components.get(component, {}).get('master', '')
            if load_pin == 'A' and master.startswith('sg13g2_buf_'):
                todo.append(layout.net_of.get((component, 'X')))
            elif load_pin == 'A' and master.startswith('sg13g2_inv_'):
                todo.append(layout.net_of.get((component, 'Y')))
            else:
                readers.append((component, load_pin))
    if len(readers) == 1 and readers[0][1] == 'D' and readers[0][0] in chain_members:
        return readers[0][0]
    return None


def check_chains(layout, path):
    chains = defaultdict(list)
    try:
        with open(path) as table:
            lines = [line.rstrip('\n') for line in table if line.strip() and not line.startswith('#')]
    except OSError as error:
        fault('chains: cannot read %s (%s)' % (path, error.strerror))
        return
    if not lines or lines[0].split('\t') != ['chain', 'position', 'clock', 'instance', 'cell']:
        fault('chains: %s has no header line' % path)
        return
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fault('chains: unreadable line "%s"' % line)
            continue
        chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))

    if len(chains) != SCAN_CHAINS or sorted(chains) != list(range(len(chains))):
        fault('chains: %d chains numbered %s, target %d numbered from 0' % (len(chains), sorted(chains), SCAN_CHAINS))

    scan_flops = {name for name, component in layout.components.items() if component['master'].startswith('sg13g2_sdf')}
    plain_flops = [name for name, component in layout.components.items()
                   if re.match(r'sg13g2_dfr', component['master'])]
    if plain_flops:
        fault('chains: %d flops without scan, such as %s' % (len(plain_flops), plain_flops[0]))
    listed = defaultdict(int)
    for index, members in sorted(chains.items()):
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            fault('chains: chain %d has gaps in its positions' % index)
        clocks = set()
        for _, clock, flop in members:
            listed[flop] += 1
            if flop not in scan_flops:
                fault('chains: chain %d lists %s, which is no scan flop of the layout' % (index, flop))
                continue
            traced = clock_of(layout, flop)
            if traced != clock:
                fault('chains: %s of chain %d is clocked by %s, listed as %s' % (flop, index, traced, clock))
            clocks.add(traced)
        if len(clocks) > 1:
            fault('chains: chain %d mixes clocks %s' % (index, ', '.join(sorted(str(clock) for clock in clocks))))

        # Stitching: scan_in, each Q to the next SCD, the last Q to scan_out.
        flops = [flop for _, _, flop in members if flop in scan_flops]
        source = layout.net_of.get(('PIN', 'scan_in[%d]' % index))
        for position, flop in enumerate(flops):
            if not reaches(layout, source, (flop, 'SCD')):
                fault('chains: chain %d is broken before position %d (%s)' % (index, position, flop))
                break
            source = layout.net_of.get((flop, 'Q'))
        else:
            if not reaches(layout, source, ('PIN', 'scan_out[%d]' % index)):
                fault('chains: chain %d does not reach scan_out[%d]' % (index, index))
        if flops:
            follower = only_data_reader(layout, flops[-1], scan_flops)
            if follower is not None and clock_of(layout, follower) == clock_of(layout, flops[-1]):
                fault('chains: chain %d ends on %s, which feeds only the next stage %s' % (index, flops[-1], follower))

    missing = sorted(scan_flops - set(listed))
    if missing:
        fault('chains: %d scan flops in no chain, such as %s' % (len(missing), missing[0]))
    twice = sorted(flop for flop, count in listed.items() if count > 1)
    if twice:
        fault('chains: %d flops listed more than once, such as %s' % (len(twice), twice[0]))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--placed', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--part', default=os.environ.get('PART', 'c0'))
    parser.add_argument('--pin-table', help='the part\'s pin table, by default beside the settings')
    options = parser.parse_args()

    global LINE_BUFFER, FIFO
    settings = read_settings(options.settings)
    chosen = part_settings(settings, options.part)
    LINE_BUFFER = chosen['line_buffer_master']
    FIFO = chosen['fifo_master']
    arrangement = chosen['macro_arrangement']
    if arrangement not in ARRANGEMENTS:
        sys.exit('check_floorplan: no rules for the macro arrangement %s of part %s' % (arrangement, options.part))
    pin_table = options.pin_table or os.path.join(os.path.dirname(options.settings), chosen['pin_table'])
    table = read_pin_table(pin_table)
    sizes = read_lef_sizes(options.lef_dir)
    floorplan = Layout(options.floorplan, sizes)
    placed = Layout(options.placed, sizes)

    check_settings(settings)
    if placed.unplaced:
        fault('placement: %d cells are not placed, such as %s' % (len(placed.unplaced), placed.unplaced[0]))
    utilization = check_outline(floorplan, sizes, settings, arrangement, chosen['frozen_outline'])
    line_buffers, fifos = check_macros(placed, settings, arrangement)
    check_keepouts(placed, settings, line_buffers, fifos)
    check_pins(placed, line_buffers, fifos, settings, arrangement, table)
    check_layers(placed)
    check_chains(placed, options.chains)

    core = placed.core
    print('check_floorplan: part %s, %s, core %.2f x %.2f um, starting utilization %.1f%%, %d cells placed' % (
        options.part, arrangement, core[2] - core[0], core[3] - core[1], 100 * utilization, len(placed.components)))
    for text in faults:
        print('FAULT ' + text)
    if faults:
        print('check_floorplan: %d faults' % len(faults))
        sys.exit(1)
    print('check_floorplan: all floorplan and scan targets met')


if __name__ == '__main__':
    main()
