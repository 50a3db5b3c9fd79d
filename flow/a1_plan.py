#!/usr/bin/env python3
# ===========================================================================
# a1_plan.py  Spare-cell connections of the A1 metal change
# ===========================================================================
"""Usage: a1_plan.py --netlist V --def DEF --liberty LIB --chains TSV --plan TSV --spares TSV --chains-out TSV
                   --endpoints TSV

Reads a routed A0 layout (its netlist and DEF) and writes the pin changes
that make revision A1 from spare cells: the settings write taken through a
register without reset, and the ID register's low byte changed from 0x01
to 0x02. Each change is proved on the cone that it touches before it is
written. Exits 1 when the layout does not hold the expected logic.
"""

import argparse
import itertools
import random
import re
import sys

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
SEQUENTIAL = re.compile(r'^sg13g2_(sdf|df|dl|slgcp|lgcp)|^RM_')
SPARE = re.compile(r'^spare_(\d+)_(\w+?)_\d+$')
CLOCK_FANOUT_LIMIT = 8
SCAN_ENABLE_FANOUT_LIMIT = 8

REGISTERS = {
    'address_held': 'u_axil_regs.address_held$_DFF_PN0_',
    'data_held': 'u_axil_regs.data_held$_DFF_PN0_',
    'response_second': 'u_axil_regs.response_second$_DFFE_PN0P_',
    'gate': 'u_axil_regs.u_settings_gate.u_cell',
}
READ_ADDRESS = ['u_axil_regs.read_address[%d]$_DFF_P_' % bit for bit in range(6)]
READ_HOLD = 'u_axil_regs.read_hold_data[%d]$_DFF_P_'
SETTINGS = re.compile(r'^u_axil_regs\.(threshold|factor)\[\d+\]\$')

NET_FIRE = 'u_axil_regs.settings_fire_n'
NET_HIGH = 'u_axil_regs.settings_reset_n'
NET_BIT1_N = 'u_axil_regs.revision_term_n'
NET_BIT1 = 'u_axil_regs.revision_term'


def fail(message):
    print('FAULT %s' % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

def read_liberty(path):
    functions = {}
    directions = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell, cell_depth = match.group(1), depth
            functions[cell] = {}
            directions[cell] = {}
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match and cell:
            pin, pin_depth = match.group(1), depth
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            directions[cell][pin] = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin:
            functions[cell][pin] = match.group(1)
        depth += line.count('{') - line.count('}')
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    return functions, directions


def python_expression(function):
    text = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return compile(text.strip(), function, 'eval')


# ---------------------------------------------------------------------------
# Netlist and placement
# ---------------------------------------------------------------------------

def read_netlist(path, directions):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            pins[pin] = net.strip().lstrip('\\').strip()
        instances[name.lstrip('\\')] = (cell, pins)
    if not instances:
        fail('no instance read from %s' % path)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            direction = directions.get(cell, {}).get(pin)
            if direction is None and not cell.startswith('RM_'):
                fail('%s: pin %s of %s not in the Liberty' % (name, pin, cell))
            if pin in OUTPUTS or direction == 'output':
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def read_places(path):
    text = open(path).read()
    scale = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    places = {}
    for name, x, y in re.findall(r'^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                 text, re.M):
        places[name.replace('\\', '')] = (int(x) / scale, int(y) / scale)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---------------------------------------------------------------------------
# Cone evaluation
# ---------------------------------------------------------------------------

class Cone:
    """Combinational cone of a net, evaluated with pins overridden."""

    def __init__(self, design, functions, expressions):
        self.instances, self.drivers, self.loads = design
        self.functions = functions
        self.expressions = expressions

    def value(self, net, leaves, overrides, memo):
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        if net not in self.drivers:
            fail('net %s is undriven inside a cone' % net)
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        if SEQUENTIAL.match(cell):
            fail('cone reaches register %s not given as a leaf' % name)
        if cell.startswith('sg13g2_tielo'):
            memo[net] = False
            return False
        if cell.startswith('sg13g2_tiehi'):
            memo[net] = True
            return True
        key = (cell, pin)
        if key not in self.expressions:
            self.expressions[key] = python_expression(self.functions[cell][pin])
        values = {}
        for input_pin, input_net in pins.items():
            if input_pin == pin or input_pin in OUTPUTS:
                continue
            values[input_pin] = overrides.get((name, input_pin), None)
            if values[input_pin] is None:
                values[input_pin] = self.value(input_net, leaves, overrides, memo)
        result = bool(eval(self.expressions[key], {}, values))
        memo[net] = result
        return result

    def leaves(self, net, seen=None):
        """Register outputs and ports that the cone of a net reads."""
        seen = set() if seen is None else seen
        found = set()
        if net in seen:
            return found
        seen.add(net)
        if net not in self.drivers:
            return {net}
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        if SEQUENTIAL.match(cell):
            return {net}
        for input_pin, input_net in pins.items():
            if input_pin != pin and input_pin not in OUTPUTS:
                found |= self.leaves(input_net, seen)
        return found

    def forward(self, net, depth=8):
        """Registers, clock gates and pins reached from a net through logic."""
        reached = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for name, pin in self.loads.get(current, []):
                    cell, pins = self.instances[name]
                    if SEQUENTIAL.match(cell):
                        reached.add((name, pin))
                        continue
                    following += [n for p, n in pins.items() if p in OUTPUTS]
            frontier = following
        return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--endpoints', required=True)
    arguments = parser.parse_args()

    functions, directions = read_liberty(arguments.liberty)
    design = read_netlist(arguments.netlist, directions)
    instances, drivers, loads = design
    places = read_places(arguments.def_file)
    cone = Cone(design, functions, {})

    for name in list(REGISTERS.values()) + READ_ADDRESS:
        if name not in instances:
            fail('%s not in the netlist' % name)

    # -----------------------------------------------------------------------
    # Spares still free
    # -----------------------------------------------------------------------

    spares = {}
    for name, (cell, pins) in instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) == 'tie':
            continue
        tied = all(net.startswith('spare_') and net.split('_tie_net_')[0] == 'spare_' + match.group(1)
                   for pin, net in pins.items() if pin not in OUTPUTS)
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS and net]
        if tied and not outputs:
            spares[name] = (cell, match.group(1), places[name])
    if not spares:
        fail('no free spare cell in the layout')
    used = set()

    def nearest_spare(cell, point, cluster=None):
        choices = [(distance(place, point), name) for name, (master, group, place) in spares.items()
                   if master == cell and name not in used and (cluster is None or group == cluster)]
        if not choices:
            fail('no free %s spare%s' % (cell, '' if cluster is None else ' in cluster %s' % cluster))
        name = min(choices)[1]
        used.add(name)
        return name

    changes = []
    roles = []

    def connect(instance, pin, net):
        changes.append((instance, pin, net))

    # -----------------------------------------------------------------------
    # Settings write through a register without reset
    # -----------------------------------------------------------------------

    held = {role: instances[REGISTERS[role]][1]['Q'] for role in ('address_held', 'data_held', 'response_second')}
    candidates = [name for name, (cell, pins) in instances.items()
                  if {net for pin, net in pins.items() if pin not in OUTPUTS} == set(held.values())]
    if len(candidates) != 1:
        fail('write fire gate: %d candidates, expected 1' % len(candidates))
    fire_gate = candidates[0]
    fire_cell, fire_pins = instances[fire_gate]
    fire_net = [net for pin, net in fire_pins.items() if pin in OUTPUTS][0]

    # write_fire_n is low exactly when all three hold a write with room
    for bits in itertools.product([False, True], repeat=3):
        leaves = dict(zip(held.values(), bits))
        expected = not (leaves[held['address_held']] and leaves[held['data_held']]
                        and not leaves[held['response_second']])
        if cone.value(fire_net, leaves, {}, {}) != expected:
            fail('%s does not compute the inverted write fire' % fire_gate)

    gate = instances[REGISTERS['gate']][1]
    settings_pins = []
    for name, pin in loads[fire_net]:
        reached = set()
        for output in [n for p, n in instances[name][1].items() if p in OUTPUTS]:
            reached |= cone.forward(output)
        if not reached:
            fail('load %s/%s of the write fire reaches no register' % (name, pin))
        settings = all(SETTINGS.match(r) or r == REGISTERS['gate'] for r, p in reached)
        if settings:
            settings_pins.append((name, pin))
        elif any(SETTINGS.match(r) or r == REGISTERS['gate'] for r, p in reached):
            fail('load %s/%s of the write fire reaches the settings and other registers' % (name, pin))
    if len(settings_pins) != 2:
        fail('%d loads of the write fire select the settings, expected 2' % len(settings_pins))

    logic = [places[name] for name, pin in settings_pins] + [places[fire_gate]]
    register = nearest_spare('sg13g2_sdfrbpq_1', centre(logic))
    cluster = spares[register][1]
    high = nearest_spare('sg13g2_inv_2', spares[register][2], cluster)

    # clock: the axi_clk leaf that clocks the write's own registers, or the
    # nearest one with room under the fanout limit
    leaf_nets = {}
    for name, (cell, pins) in instances.items():
        net = pins.get('CLK')
        if net and net.startswith('clknet_leaf_') and net.endswith('axi_clk_tap_net_0'):
            leaf_nets.setdefault(net, []).append(places[name])
    room = [(distance(centre(sinks), spares[register][2]), net) for net, sinks in leaf_nets.items()
            if len(loads[net]) < CLOCK_FANOUT_LIMIT]
    if not room:
        fail('no axi_clk leaf with room for one more sink')
    clock_net = min(room)[1]

    # scan: the nearest link between two registers of the axi_clk leaves
    # whose scan input is the other's output, and a scan enable with room
    links = []
    for name, (cell, pins) in instances.items():
        if pins.get('CLK') not in leaf_nets or 'SCD' not in pins or SPARE.match(name):
            continue
        source = drivers.get(pins['SCD'])
        if not source or source[1] != 'Q':
            continue
        source_pins = instances[source[0]][1]
        if source_pins.get('CLK') not in leaf_nets:
            continue
        added = distance(places[source[0]], spares[register][2]) + distance(spares[register][2], places[name]) \
            - distance(places[source[0]], places[name])
        links.append((added, source[0], name))
    if not links:
        fail('no scan link between axi_clk registers')
    added, chain_source, chain_sink = min(links)
    chain_net = instances[chain_sink][1]['SCD']
    enables = [(distance(places[drivers[net][0]], spares[register][2]), net)
               for net in {instances[chain_source][1]['SCE'], instances[chain_sink][1]['SCE']}
               if len(loads[net]) < SCAN_ENABLE_FANOUT_LIMIT]
    if not enables:
        enables = [(distance(places[name], spares[register][2]), instances[name][1]['SCE'])
                   for name, (cell, pins) in instances.items()
                   if pins.get('CLK') in leaf_nets and 'SCE' in pins and not SPARE.match(name)
                   and len(loads[pins['SCE']]) < SCAN_ENABLE_FANOUT_LIMIT]
    if not enables:
        fail('no scan enable with room for one more load')
    enable_net = min(enables)[1]

    connect(register, 'D', fire_net)
    connect(register, 'CLK', clock_net)
    connect(register, 'RESET_B', NET_HIGH)
    connect(register, 'SCE', enable_net)
    connect(register, 'SCD', chain_net)
    connect(register, 'Q', NET_FIRE)
    connect(high, 'Y', NET_HIGH)
    for name, pin in settings_pins:
        connect(name, pin, NET_FIRE)
    connect(chain_sink, 'SCD', NET_FIRE)
    roles.append((register, 'settings_fire_n register', logic))
    roles.append((high, 'constant high on its RESET_B', [spares[register][2]]))

    # -----------------------------------------------------------------------
    # ID low byte 0x01 -> 0x02
    # -----------------------------------------------------------------------

    address_nets = [instances[name][1]['Q'] for name in READ_ADDRESS]
    bit_nets = [instances[READ_HOLD % bit][1]['D'] for bit in (0, 1)]
    rng = random.Random(1)

    def bit_samples(net, overrides, count=16):
        """The bit for each read address, with the other leaves at random."""
        others = sorted(cone.leaves(net) - set(address_nets))
        table = []
        for address in range(64):
            values = set()
            for _ in range(count):
                leaves = {n: bool(address >> b & 1) for b, n in enumerate(address_nets)}
                leaves.update({n: rng.random() < 0.5 for n in others})
                values.add(cone.value(net, leaves, overrides, {}))
            table.append(values)
        return table

    def select_nets(net, address):
        """Nets in a cone that are high for exactly one read address."""
        found = []
        for candidate in sorted(cone_nets(net)):
            if not cone.leaves(candidate) <= set(address_nets):
                continue
            row = [cone.value(candidate, {n: bool(a >> b & 1) for b, n in enumerate(address_nets)}, {}, {})
                   for a in range(64)]
            if row == [a == address for a in range(64)]:
                found.append(candidate)
        return found

    def cone_nets(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen or net not in drivers:
            return seen
        name, pin = drivers[net]
        if SEQUENTIAL.match(instances[name][0]):
            return seen
        seen.add(net)
        for input_pin, input_net in instances[name][1].items():
            if input_pin != pin and input_pin not in OUTPUTS:
                cone_nets(input_net, seen)
        return seen

    before = [bit_samples(net, {}) for net in bit_nets]
    if before[0][0] != {True} or before[1][0] != {False}:
        fail('ID bits 1:0 do not read 01 before the change')

    identification = select_nets(bit_nets[0], 0)
    configuration = select_nets(bit_nets[1], 6)
    if len(identification) != 1 or len(configuration) != 1:
        fail('read selects of ID and CONFIG not found (%d, %d)' % (len(identification), len(configuration)))
    identification, configuration = identification[0], configuration[0]
    def output_net(name):
        return [net for pin, net in instances[name][1].items() if pin in OUTPUTS][0]

    pins_zero = [(n, p) for n, p in loads[identification] if output_net(n) in cone_nets(bit_nets[0])]
    pins_one = [(n, p) for n, p in loads[configuration] if output_net(n) in cone_nets(bit_nets[1])]
    if len(pins_zero) != 1 or len(pins_one) != 1:
        fail('ID select enters bit 0 at %d pins and CONFIG select bit 1 at %d, expected 1 each'
             % (len(pins_zero), len(pins_one)))

    # Bit 0: the ID select's pin goes to a tie. Bit 1: the term that holds
    # the CONFIG select is masked by the ID select one gate later, since the
    # select itself runs on Metal4.
    term = output_net(pins_one[0][0])
    term_loads = [(n, p) for n, p in loads[term] if output_net(n) in cone_nets(bit_nets[1]) or
                  output_net(n) == bit_nets[1]]
    if len(loads[term]) != 1 or len(term_loads) != 1:
        fail('the CONFIG term %s of bit 1 has %d loads, expected 1' % (term, len(loads[term])))
    masked = term_loads[0]
    join = [places[pins_one[0][0]], places[masked[0]], places[drivers[identification][0]]]
    nor = nearest_spare('sg13g2_nor2_2', centre(join))
    inverter = nearest_spare('sg13g2_inv_2', spares[nor][2])

    # bit 1 with the OR evaluated on the spares' function
    def bit1_with_or(address):
        values = set()
        others = sorted(cone.leaves(bit_nets[1]) - set(address_nets))
        for _ in range(16):
            leaves = {n: bool(address >> b & 1) for b, n in enumerate(address_nets)}
            leaves.update({n: rng.random() < 0.5 for n in others})
            kept = cone.value(term, leaves, {}, {}) and not cone.value(identification, leaves, {}, {})
            values.add(cone.value(bit_nets[1], leaves, {masked: kept}, {}))
        return values

    after = [bit_samples(bit_nets[0], {pins_zero[0]: False}), [bit1_with_or(address) for address in range(64)]]
    for bit, (old, new) in enumerate(zip(before, after)):
        for address in range(64):
            wanted = ({bit == 1} if address == 0 else old[address])
            if new[address] != wanted:
                fail('ID bit %d at read address %d reads %s after the change, expected %s'
                     % (bit, address, sorted(new[address]), sorted(wanted)))

    tie_point = places[pins_zero[0][0]]
    ties = [(distance(places[name], tie_point), pins['L_LO']) for name, (cell, pins) in instances.items()
            if SPARE.match(name) and cell == 'sg13g2_tielo' and len(loads.get(pins['L_LO'], [])) < 8]
    if not ties:
        fail('no spare tie with room for one more load')
    tie_net = min(ties)[1]

    connect(inverter, 'A', term)
    connect(inverter, 'Y', NET_BIT1_N)
    connect(nor, 'A', NET_BIT1_N)
    connect(nor, 'B', identification)
    connect(nor, 'Y', NET_BIT1)
    connect(masked[0], masked[1], NET_BIT1)
    connect(pins_zero[0][0], pins_zero[0][1], tie_net)
    roles.append((inverter, 'ID bit 1, read term inverted', [places[pins_one[0][0]]]))
    roles.append((nor, 'ID bit 1, read term masked by the ID select', join))

    # -----------------------------------------------------------------------
    # Plan
    # -----------------------------------------------------------------------

    with open(arguments.plan, 'w') as plan:
        plan.write('# Generated by flow/a1_plan.py from %s\n' % arguments.netlist)
        plan.write('instance\tpin\tnet\n')
        for instance, pin, net in changes:
            plan.write('%s\t%s\t%s\n' % (instance, pin, net))
    with open(arguments.spares, 'w') as table:
        table.write('# Generated by flow/a1_plan.py from %s\n' % arguments.netlist)
        table.write('spare\tcell\tcluster\trole\tx_um\ty_um\tdistance_um\n')
        for name, role, points in roles:
            cell, group, place = spares[name]
            table.write('%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f\n' % (
                name, cell, group, role, place[0], place[1], max(distance(place, p) for p in points)))
    # register and clock-gate pins that the changed connections reach
    driven = {net: instance for instance, pin, net in changes if pin in OUTPUTS}
    planned_loads = {}
    for instance, pin, net in changes:
        if pin not in OUTPUTS:
            planned_loads.setdefault(net, []).append((instance, pin))

    def reach(instance, pin, seen):
        cell, pins = instances[instance]
        if SEQUENTIAL.match(cell):
            return {(instance, pin)}
        if instance in seen:
            return set()
        seen.add(instance)
        outputs = [net for net, name in driven.items() if name == instance] or [output_net(instance)]
        found = set()
        for net in outputs:
            if net in planned_loads:
                for load, load_pin in planned_loads[net]:
                    found |= reach(load, load_pin, seen)
            else:
                found |= cone.forward(net)
        return found

    # RESET_B and the scan enable are constant in every mode, so no path ends there.
    endpoints = set()
    for instance, pin, net in changes:
        if pin not in OUTPUTS and pin not in ('CLK', 'RESET_B', 'SCE'):
            endpoints |= reach(instance, pin, set())
    with open(arguments.endpoints, 'w') as table:
        table.write('# Generated by flow/a1_plan.py from %s\n' % arguments.netlist)
        table.write('endpoint\n')
        for instance, pin in sorted(endpoints):
            table.write('%s/%s\n' % (instance, pin))

    # the chain table with the new register behind its scan source
    rows = []
    header = []
    for line in open(arguments.chains):
        if line.startswith('#') or line.startswith('chain\t'):
            header.append(line)
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 5:
            fail('chain table line not read: %s' % line.strip())
        rows.append(fields)
    found = [row for row in rows if row[3] == chain_source]
    following = [row for row in rows if row[3] == chain_sink]
    if len(found) != 1 or len(following) != 1 or found[0][0] != following[0][0] \
            or int(following[0][1]) != int(found[0][1]) + 1:
        fail('scan link %s -> %s is not in the chain table' % (chain_source, chain_sink))
    chain, position = found[0][0], int(found[0][1])
    with open(arguments.chains_out, 'w') as table:
        table.write(''.join(header))
        for row in rows:
            if row[0] == chain and int(row[1]) > position:
                row = [row[0], str(int(row[1]) + 1)] + row[2:]
            table.write('\t'.join(row) + '\n')
            if row[3] == chain_source:
                table.write('\t'.join([chain, str(position + 1), found[0][2], register, 'sg13g2_sdfrbpq_1']) + '\n')

    print('a1_plan: %d pin changes, spares %s' % (len(changes), ' '.join(name for name, _, _ in roles)))
    print('a1_plan: write fire %s from %s, clock %s, scan %s -> %s (%.1f um more), enable %s, tie %s'
          % (fire_net, fire_gate, clock_net, chain_source, chain_sink, added, enable_net, tie_net))


if __name__ == '__main__':
    main()
