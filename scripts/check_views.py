#!/usr/bin/env python3
# ===========================================================================
# check_views.py  Hand-off views of one pfe revision held to sign-off
# ===========================================================================
"""Usage: check_views.py --revision base|eco --views DIR --top DIR --signoff DIR"""

import argparse
import os
import re
import sys

# ---------------------------------------------------------------------------
# Limits and names
# ---------------------------------------------------------------------------

# Each interface's worst slack with the model in a wrapper against the
# block's own, in ns. The model may read worse by up to MODEL_PESSIMISM:
# its clock-to-output arcs take their 5% derate at the top with no credit
# for the common part of the block's tree, and sign-off counts an output
# budget from its reference register's late arrival, where the wrapper
# takes the early mean. On the base revision that came to 0.180 ns at most
# (axi_* outputs, setup, slow). It may read better by no more than
# MODEL_OPTIMISM, which covers the interpolation of its tables at the
# wrapper's slews (0.006 ns seen on the base revision), since a model that
# reads better than the block hides a miss at the top.
MODEL_PESSIMISM    = 0.25
MODEL_OPTIMISM     = 0.025

# The mean arrival measured for the views against the arrival of sign-off's
# reference register, which sign-off picks nearest the mean, in ns.
ARRIVAL_TOLERANCE  = 0.010

# The block session times sign-off's own constraints and parasitics, so
# where sign-off lists the same path the two agree to rounding, in ns.
SESSION_TOLERANCE  = 0.002

CORNERS            = {'slow': ('slow_1p08V_125C', 1.08, 125.0),
                      'typ':  ('typ_1p20V_25C', 1.20, 25.0),
                      'fast': ('fast_1p32V_m40C', 1.32, -40.0)}
CLOCKS             = ('clk', 'axi_clk', 'rd_clk')

INTERFACES         = (('pix_in',    'input',  r'pix_(data\[\d+\]|valid|sof|eor)'),
                      ('pix_ready', 'output', r'pix_ready'),
                      ('pk_out',    'output', r'pk_(data\[\d+\]|valid)'),
                      ('pk_ready',  'input',  r'pk_ready'),
                      ('axi_in',    'input',  r'axi_(awaddr\[\d+\]|awvalid|wdata\[\d+\]|wstrb\[\d+\]|wvalid|bready'
                                              r'|araddr\[\d+\]|arvalid|rready)'),
                      ('axi_out',   'output', r'axi_(awready|wready|bresp\[\d+\]|bvalid|arready|rdata\[\d+\]'
                                              r'|rresp\[\d+\]|rvalid)'))

# Sign-off's check types for each side of an interface, and its row kinds
SIGNOFF_CHECKS     = {('input', 'setup'): 'setup', ('input', 'hold'): 'hold',
                      ('output', 'setup'): 'output setup', ('output', 'hold'): 'output hold'}
SIGNOFF_KINDS      = {'sdc', 'call', 'clock', 'cell', 'cell_arc', 'diode', 'end', 'loaded', 'macro_pin', 'nearest',
                      'port', 'reference', 'register', 'sink', 'slack', 'width', 'worst'}

# Edge of each port group in the pin table, by revision
WEST               = r'(axi_.*|scan_.*|test_mode|clk|rd_clk|rst_n|rd_rst_n)'
EDGES              = {'base': ((r'pix_.*', 'north'), (r'pk_.*', 'south'), (WEST, 'west')),
                      'eco':  ((r'pix_.*', 'north'), (r'pk_.*', 'east'), (WEST, 'west'))}

SIGNAL_LAYERS      = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5')
SUPPLY_LAYER       = 'TopMetal1'
OBSTRUCTION_LAYERS = SIGNAL_LAYERS + (SUPPLY_LAYER,)
CHIP_LAYERS        = ('TopMetal2', 'TopVia2')

faults = []


def fault(text):
    faults.append(text)


def read(path):
    if not os.path.isfile(path):
        fault('%s: missing' % path)
        return None
    with open(path) as handle:
        return handle.read()


def interface_of(port):
    for name, direction, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return name, direction
    return None, None


# ---------------------------------------------------------------------------
# Netlist, abstract and pin table
# ---------------------------------------------------------------------------

def netlist_ports(path):
    text = read(path)
    if text is None:
        return {}
    ports = {}
    for direction, msb, lsb, name in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);', text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports['%s[%d]' % (name, bit)] = direction
        else:
            ports[name] = direction
    if not ports:
        fault('%s: no port declarations' % path)
    return ports


def rect_centre(rect):
    x0, y0, x1, y1 = (float(value) for value in rect)
    return round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)


def check_lef(path, ports):
    text = read(path)
    if text is None:
        return {}
    for layer in CHIP_LAYERS:
        if re.search(r'\b%s\b' % layer, text):
            fault('pfe.lef: draws on %s, which the chip keeps' % layer)

    macro = re.search(r'^MACRO pfe\s*\n(.*?)^END pfe\s*$', text, re.S | re.M)
    if not macro:
        fault('pfe.lef: no MACRO pfe')
        return {}
    body = macro.group(1)
    if not re.search(r'^\s*CLASS BLOCK ;', body, re.M):
        fault('pfe.lef: pfe is not CLASS BLOCK')

    pins = {}
    supplies = {}
    for name, pin in re.findall(r'^[ \t]*PIN (\S+)[ \t]*\n(.*?)^[ \t]*END \1[ \t]*\n', body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;', line)
            if found:
                shapes.append((layer, found.groups()))
        use = re.search(r'USE (\w+) ;', pin)
        if use and use.group(1) in ('POWER', 'GROUND'):
            supplies[name] = (use.group(1), shapes)
        else:
            pins[name] = shapes

    for name in sorted(set(ports) - set(pins)):
        fault('pfe.lef: no pin %s' % name)
    for name in sorted(set(pins) - set(ports)):
        fault('pfe.lef: pin %s is no port' % name)
    for name, shapes in sorted(pins.items()):
        if not shapes:
            fault('pfe.lef: pin %s has no shape' % name)
        for layer, _ in shapes:
            if layer not in SIGNAL_LAYERS:
                fault('pfe.lef: pin %s on %s, outside the signal layers' % (name, layer))

    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        if name not in supplies or supplies[name][0] != use:
            fault('pfe.lef: no %s pin with USE %s' % (name, use))
            continue
        shapes = supplies[name][1]
        layers = sorted({layer for layer, _ in shapes})
        if not shapes or layers != [SUPPLY_LAYER]:
            fault('pfe.lef: %s pin shapes on %s, not on %s alone' % (name, ', '.join(layers) or 'no layer', SUPPLY_LAYER))
        print('supply %s: %d shapes on %s' % (name, len(shapes), ', '.join(layers)))
    for name in sorted(set(supplies) - {'VDD', 'VSS'}):
        fault('pfe.lef: supply pin %s is unexpected' % name)

    obstruction = re.search(r'^\s*OBS\s*\n(.*?)^\s*END\s*$', body, re.S | re.M)
    layers = set(re.findall(r'LAYER (\S+) ;', obstruction.group(1))) if obstruction else set()
    for layer in OBSTRUCTION_LAYERS:
        if layer not in layers:
            fault('pfe.lef: no obstruction on %s' % layer)
    for layer in sorted(layers - set(OBSTRUCTION_LAYERS)):
        fault('pfe.lef: obstruction on %s' % layer)
    print('pfe.lef: %d signal pins, obstructions on %s' % (len(pins), ', '.join(sorted(layers))))
    return {name: (shapes[0][0], rect_centre(shapes[0][1])) for name, shapes in pins.items() if len(shapes) == 1}


def check_pin_table(path, ports, lef_pins, revision):
    text = read(path)
    if text is None:
        return
    lines = text.splitlines()
    header = 'pin,direction,edge,order,layer,x,y'
    if not lines or lines[0] != header:
        fault('pfe_pins.csv: header is not %s' % header)
        return
    rows = []
    for line in lines[1:]:
        fields = line.split(',')
        if len(fields) != 7 or not fields[3].isdigit():
            fault('pfe_pins.csv: line not understood: %s' % line)
            continue
        try:
            x, y = float(fields[5]), float(fields[6])
        except ValueError:
            fault('pfe_pins.csv: line not understood: %s' % line)
            continue
        rows.append((fields[0], fields[1], fields[2], int(fields[3]), fields[4], x, y))

    if len(rows) != len(ports):
        fault('pfe_pins.csv: %d rows, expected %d' % (len(rows), len(ports)))
    names = [row[0] for row in rows]
    if set(names) != set(ports) or len(set(names)) != len(names):
        fault('pfe_pins.csv: pins differ from the ports')

    expected_edges = EDGES[revision]
    by_edge = {}
    for name, direction, edge, order, layer, x, y in rows:
        if name in ports and direction != ports[name]:
            fault('pfe_pins.csv: %s is %s, the netlist says %s' % (name, direction, ports[name]))
        wanted = next((side for pattern, side in expected_edges if re.fullmatch(pattern, name)), None)
        if wanted != edge:
            fault('pfe_pins.csv: %s on the %s edge, expected %s' % (name, edge, wanted))
        if name in lef_pins:
            lef_layer, (lef_x, lef_y) = lef_pins[name]
            if lef_layer != layer or abs(lef_x - x) > 0.001 or abs(lef_y - y) > 0.001:
                fault('pfe_pins.csv: %s at %s (%.3f, %.3f), the LEF has %s (%.3f, %.3f)'
                      % (name, layer, x, y, lef_layer, lef_x, lef_y))
        by_edge.setdefault(edge, []).append((order, x if edge in ('north', 'south') else y, name, layer))
    for edge, entries in sorted(by_edge.items()):
        entries.sort()
        if [entry[0] for entry in entries] != list(range(1, len(entries) + 1)):
            fault('pfe_pins.csv: the order along the %s edge is not 1 to %d' % (edge, len(entries)))
        if [entry[1] for entry in entries] != sorted(entry[1] for entry in entries):
            fault('pfe_pins.csv: the order along the %s edge does not follow the position' % edge)

    # Pin map: runs of neighbouring pins of one bus or group along each edge
    print('pin map (edge, pins, layer, first and last pin, span in um):')
    for edge in ('west', 'north', 'east', 'south'):
        entries = sorted(by_edge.get(edge, []))
        groups = []
        for order, along, name, layer in entries:
            group = re.sub(r'\[\d+\]$', '', name)
            group = group if group.startswith(('pix_', 'pk_', 'scan_in', 'scan_out')) else \
                group.split('_')[0] if group.startswith('axi_') else 'control'
            if groups and groups[-1][0] == group and groups[-1][2] == layer:
                groups[-1][1].append((along, name))
            else:
                groups.append([group, [(along, name)], layer])
        for group, members, layer in groups:
            print('  %-5s %3d %-6s %-14s %-14s %8.2f to %8.2f' % (edge, len(members), layer, members[0][1],
                                                                  members[-1][1], members[0][0], members[-1][0]))


# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

def check_models(views):
    delays = {}
    for corner, (_, voltage, temperature) in CORNERS.items():
        text = read(os.path.join(views, 'pfe_%s.lib' % corner))
        if text is None:
            continue
        library = re.search(r'^library \((\w+)\)', text, re.M)
        if not library or library.group(1) != 'pfe_' + corner:
            fault('pfe_%s.lib: library is %s, not pfe_%s' % (corner, library.group(1) if library else 'unnamed', corner))
        for key, wanted in (('nom_voltage', voltage), ('nom_temperature', temperature)):
            found = re.search(r'^\s*%s : ([-\d.]+);' % key, text, re.M)
            if not found or abs(float(found.group(1)) - wanted) > 1e-6:
                fault('pfe_%s.lib: %s is %s, not %g' % (corner, key, found.group(1) if found else 'missing', wanted))
        pin = re.search(r'pin\("pk_valid"\)\s*\{(.*?)\n    \}', text, re.S)
        for arc in re.findall(r'timing\(\) \{(.*?)\n      \}', pin.group(1), re.S) if pin else []:
            rise = re.search(r'cell_rise\(\w+\) \{\s*values\("([0-9.]+)', arc)
            if 'related_pin : "rd_clk"' in arc and rise:
                delays[corner, 'early' if 'sdf_cond' in arc else 'late'] = float(rise.group(1))
        for bound in ('early', 'late'):
            if (corner, bound) not in delays:
                fault('pfe_%s.lib: no %s rd_clk to pk_valid arc' % (corner, bound))
    for bound in ('early', 'late'):
        values = [delays.get((corner, bound)) for corner in ('fast', 'typ', 'slow')]
        if None not in values:
            print('pk_valid %s clock-to-output: fast %.3f, typ %.3f, slow %.3f ns' % (bound, *values))
            if not values[0] < values[1] < values[2]:
                fault('pk_valid %s clock-to-output is not ordered fast < typ < slow' % bound)


# ---------------------------------------------------------------------------
# Timing of the models against sign-off
# ---------------------------------------------------------------------------

def read_arrivals(views, corner):
    text = read(os.path.join(views, 'arrival_%s.tsv' % corner))
    arrivals = {}
    if text is None:
        return arrivals
    lines = text.splitlines()
    if not lines or lines[-1] != 'end':
        fault('arrival_%s.tsv: no end line' % corner)
    for line in lines[1:]:
        if line == 'end':
            continue
        fields = line.split('\t')
        try:
            if len(fields) != 6 or fields[0] != corner or fields[1] not in CLOCKS:
                raise ValueError
            arrivals[fields[1]] = tuple(float(value) for value in fields[3:6])
        except ValueError:
            fault('arrival_%s.tsv: line not understood: %s' % (corner, line))
    for clock in CLOCKS:
        if clock not in arrivals:
            fault('arrival_%s.tsv: no arrival of %s' % (corner, clock))
    return arrivals


def read_signoff(path):
    """Sign-off's slack rows by check and endpoint, the names that any row
    holds, the arrival of each reference register and the ports."""
    text = read(path)
    rows = {}
    named = set()
    references = {}
    ports = set()
    if text is None:
        return rows, named, references, ports
    lines = text.splitlines()
    if not lines or lines[-1] != 'end':
        fault('%s: no end line' % path)
    checks = {value: key for key, value in SIGNOFF_CHECKS.items()}
    for number, line in enumerate(lines, 1):
        fields = line.split('\t')
        kind = fields[0]
        if kind not in SIGNOFF_KINDS:
            fault('%s:%d: line not understood: %s' % (path, number, line[:80]))
            continue
        try:
            if kind == 'reference':
                references[fields[1]] = float(fields[3])
            elif kind == 'port':
                ports.add(fields[1])
            elif kind == 'slack':
                if len(fields) != 7 or fields[1] not in ('max', 'min'):
                    raise ValueError
                side, check, _, slack, end, start = fields[1:7]
                named |= {end, start}
                if check in checks:
                    rows[checks[check][1], end] = (float(slack), start)
        except (IndexError, ValueError):
            fault('%s:%d: line not understood: %s' % (path, number, line[:80]))
    return rows, named, references, ports


def signoff_outputs(rows):
    """Worst slack of each output interface and check, with its port."""
    worst = {}
    for (check, end), (slack, _) in rows.items():
        interface, direction = interface_of(end)
        if interface and direction == 'output':
            key = (interface, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, end, None)
    return worst


def read_ports(path, corner, crossings=None):
    """Each port's worst slack by check, with the far end of its path, and
    the slack between pairs of clocks where the report gives it."""
    text = read(path)
    slacks = {}
    if text is None:
        return slacks
    lines = text.splitlines()
    if not lines or lines[-1] != 'end':
        fault('%s: no end line' % path)
    if not lines or lines[0] != 'corner\t%s' % corner:
        fault('%s: not a report of the %s corner' % (path, corner))
    for line in lines[1:]:
        fields = line.split('\t')
        try:
            if fields == ['end']:
                continue
            if fields[0] == 'clocks' and crossings is not None and len(fields) == 5 and \
                    fields[3] in ('setup', 'hold'):
                crossings[fields[1], fields[2], fields[3]] = None if fields[4] == 'none' else float(fields[4])
                continue
            if fields[0] != 'port' or len(fields) != 6 or fields[2] not in ('input', 'output') or \
                    fields[3] not in ('setup', 'hold'):
                raise ValueError
            _, port, direction, check, slack, far = fields
            slacks[port, check] = (direction, None if slack == 'none' else float(slack), far)
        except ValueError:
            fault('%s: line not understood: %s' % (path, line[:80]))
    return slacks


def interface_worst(path, slacks, has_path):
    """Worst slack of each interface and check, with its port and far end.
    A port without a path is a fault where has_path says it has one."""
    worst = {}
    for (port, check), (direction, slack, far) in sorted(slacks.items()):
        interface, port_direction = interface_of(port)
        if not interface:
            continue
        if port_direction != direction:
            fault('%s: %s is an %s, expected %s' % (path, port, direction, port_direction))
            continue
        if slack is None:
            if has_path(port, check):
                fault('%s: %s has no %s path' % (path, port, check))
            continue
        key = (interface, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port, far)
    return worst


def check_timing(views, top, signoff, netlist):
    unconstrained = set()
    print('interface  corner  check   model ns  reference ns  model - reference ns  reference')
    for corner, (name, _, _) in CORNERS.items():
        arrivals = read_arrivals(views, corner)
        sta_tsv = os.path.join(signoff, 'timing', 'func', name, 'sta.tsv')
        rows, named, references, ports = read_signoff(sta_tsv)
        if ports != set(netlist):
            fault('%s: ports differ from the netlist\'s (%d there, %d here)' % (sta_tsv, len(ports), len(netlist)))
        block_path = os.path.join(top, 'block_%s.tsv' % corner)
        crossings = {}
        block_ports = read_ports(block_path, corner, crossings)
        for check in ('setup', 'hold'):
            slacks = [crossings.get((start, end, check)) for start, end in (('clk', 'axi_clk'), ('axi_clk', 'clk'))]
            if None in slacks:
                fault('%s: no %s slack between clk and axi_clk' % (block_path, check))
            else:
                print('clk and axi_clk %-4s %-5s slack: clk to axi_clk %.3f ns, axi_clk to clk %.3f ns'
                      % (corner, check, *slacks))
        model_path = os.path.join(top, 'top_%s.tsv' % corner)
        model_ports = read_ports(model_path, corner)

        block = interface_worst(block_path, block_ports, lambda port, check: port in named)
        model = interface_worst(model_path, model_ports,
                                lambda port, check: block_ports.get((port, check), (None, None))[1] is not None)

        for clock in CLOCKS:
            if clock not in arrivals:
                continue
            if clock not in references:
                fault('%s: no reference arrival of %s' % (sta_tsv, clock))
                continue
            mean = arrivals[clock][2]
            print('arrival %-4s %-7s mean %.4f ns (early %.4f, late %.4f), sign-off reference %.4f ns'
                  % (corner, clock, mean, arrivals[clock][0], arrivals[clock][1], references[clock]))
            if abs(mean - references[clock]) > ARRIVAL_TOLERANCE:
                fault('arrival of %s at %s: mean %.4f ns, sign-off reference %.4f ns'
                      % (clock, corner, mean, references[clock]))

        # Outputs are endpoints of sign-off's table, which keeps each one's
        # worst path. An input's path can hide behind a worse one at its
        # register there, so inputs are held to the block session, whose
        # worst path must agree with sign-off's row at the same register.
        reference = signoff_outputs(rows)
        for key, (slack, port, end) in block.items():
            if interface_of(port)[1] != 'input':
                continue
            interface, check = key
            if (check, end) not in rows:
                fault('%s %s %s: sign-off lists no %s check at %s' % (interface, corner, check, check, end))
                continue
            listed, start = rows[check, end]
            if start == port and abs(listed - slack) > SESSION_TOLERANCE:
                fault('%s %s %s: block session %.4f ns from %s to %s, sign-off %.4f ns'
                      % (interface, corner, check, slack, port, end, listed))
            if start != port and listed > slack + SESSION_TOLERANCE:
                fault('%s %s %s: sign-off lists %.4f ns at %s from %s, above the block session\'s %.4f ns from %s'
                      % (interface, corner, check, listed, end, start, slack, port))
            reference[key] = (slack, port, end)

        for interface, direction, _ in INTERFACES:
            for check in ('setup', 'hold'):
                key = (interface, check)
                source = 'block' if direction == 'input' else 'sign-off'
                if key not in reference:
                    fault('%s %s %s: no %s slack' % (interface, corner, check, source))
                if key not in model:
                    fault('%s %s %s: no model slack' % (interface, corner, check))
                if key not in reference or key not in model:
                    continue
                difference = model[key][0] - reference[key][0]
                print('%-10s %-7s %-6s %9.3f %13.3f %+21.3f  %s' % (interface, corner, check, model[key][0],
                                                                    reference[key][0], difference, source))
                if difference > MODEL_OPTIMISM or difference < -MODEL_PESSIMISM:
                    fault('%s %s %s: model %.3f ns, %s %.3f ns, %+.3f ns apart (allowed -%.3f to +%.3f)'
                          % (interface, corner, check, model[key][0], source, reference[key][0], difference,
                             MODEL_PESSIMISM, MODEL_OPTIMISM))

        unconstrained |= {port for (port, check), (_, slack, _) in model_ports.items()
                          if slack is None and interface_of(port)[0]}
    if unconstrained:
        print('interface ports without a path in block and model: %s' % ', '.join(sorted(unconstrained)))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument('--revision', required=True, choices=sorted(EDGES))
    parser.add_argument('--views', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--signoff', required=True)
    arguments = parser.parse_args()

    ports = netlist_ports(os.path.join(arguments.views, 'pfe.v'))
    lef_pins = check_lef(os.path.join(arguments.views, 'pfe.lef'), ports)
    check_pin_table(os.path.join(arguments.views, 'pfe_pins.csv'), ports, lef_pins, arguments.revision)
    check_models(arguments.views)
    check_timing(arguments.views, arguments.top, arguments.signoff, ports)

    for text in faults:
        print('FAULT ' + text)
    print('check_views: %s revision, %d ports, %d faults' % (arguments.revision, len(ports), len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
