#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Scan shift bench inputs from the placed netlist
# ===========================================================================
"""Usage:
  scan_shift.py prepare --netlist V --chains TSV --settings TCL --cells V --out DIR
  scan_shift.py break --netlist V --swap A B --out V
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DOMAINS = ['clk', 'axi_clk', 'rd_clk']
RESET_PORTS = ['rst_n', 'axi_rst_n', 'rd_rst_n']
FIFO_PREFIX = 'u_peak_fifo.'
SCAN_FLOP = re.compile(r'sg13g2_sdf\w*$')
SEQUENTIAL = re.compile(r'sg13g2_(s?df|dl[hl]|sl?gcp|lgcp)\w*$')
CLOCK_GATE = 'sg13g2_slgcp_1'
TIE_HIGH = ('sg13g2_tiehi', 'L_HI')

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)


def fail(message):
    sys.exit('scan_shift: ' + message)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def tokens(text):
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind in ('space', 'comment'):
            continue
        yield kind, found.group(kind)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ('other', ';'):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def reference(statement, index):
    """One connection as Verilog text: a name with an optional bit select, a
    constant or a concatenation. Escaped names keep backslash and space."""
    kind, value = statement[index]
    if (kind, value) == ('other', '{'):
        parts = []
        index += 1
        while True:
            part, index = reference(statement, index)
            parts.append(part)
            if statement[index] == ('other', '}'):
                return '{%s}' % ', '.join(parts), index + 1
            if statement[index] != ('other', ','):
                fail('unparsed concatenation at %r' % (statement[index],))
            index += 1
    if kind == 'number':
        return value, index + 1
    if kind == 'escaped':
        value = '\\' + value + ' '
    elif kind != 'name':
        fail('unexpected %r in a connection' % value)
    if index + 3 < len(statement) and statement[index + 1] == ('other', '['):
        if statement[index + 3] != ('other', ']'):
            fail('unparsed bit select after ' + value)
        return '%s[%s]' % (value, statement[index + 2][1]), index + 4
    return value, index + 1


SPARE_PREFIX = 'spare_'


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.aliases = {}
        text = Path(path).read_text()
        if text.count('endmodule') != 1:
            fail('%s must hold exactly one module' % path)
        for statement in statements(text):
            self.add(statement)
        if not self.cells:
            fail('no instances in ' + path)

    def add(self, statement):
        if not statement:
            return
        kind, first = statement[0]
        if kind not in ('name', 'escaped') or first in ('module', 'wire', 'endmodule'):
            return
        if first in ('input', 'output'):
            width = 1
            if statement[1] == ('other', '['):
                width = int(statement[2][1]) - int(statement[4][1]) + 1
            self.ports[statement[-1][1]] = (first, width)
            return
        if first == 'assign':
            target, index = reference(statement, 1)
            if statement[index] != ('other', '='):
                fail('unparsed assign to ' + target)
            source, index = reference(statement, index + 1)
            if index != len(statement):
                fail('assign to %s is not a plain connection' % target)
            self.aliases[target] = source
            return
        cell, name = first, statement[1][1]
        if statement[2] != ('other', '('):
            fail('unparsed statement at %s %s' % (cell, name))
        pins = {}
        index = 3
        while statement[index] == ('other', '.'):
            pin = statement[index + 1][1]
            if statement[index + 2] != ('other', '('):
                fail('unparsed pin %s of %s' % (pin, name))
            index += 3
            if statement[index] == ('other', ')'):
                index += 1
            else:
                net, index = reference(statement, index)
                if statement[index] != ('other', ')'):
                    fail('pin %s of %s is not one net' % (pin, name))
                pins[pin] = net
                index += 1
            if statement[index] == ('other', ','):
                index += 1
        if statement[index] != ('other', ')') or index + 1 != len(statement):
            fail('unparsed connections of ' + name)
        self.cells[name] = cell
        self.pins[name] = pins


# ---------------------------------------------------------------------------
# Chain table and settings
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = defaultdict(list)
    with open(path) as table:
        header = None
        for number, line in enumerate(table, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if header is None:
                header = fields
                if header != ['chain', 'position', 'clock', 'instance', 'cell']:
                    fail('%s:%d: unexpected header %r' % (path, number, line))
                continue
            if len(fields) != 5:
                fail('%s:%d: unparsed line %r' % (path, number, line))
            chain, position, clock, instance, cell = fields
            if not chain.isdigit() or not position.isdigit():
                fail('%s:%d: unparsed line %r' % (path, number, line))
            chains[int(chain)].append((int(position), clock, instance, cell))
    if not chains:
        fail('no chains in ' + path)
    return chains


def read_chain_count(path):
    found = re.search(r'^\s*set\s+scan_chain_count\s+(\d+)\s*$', Path(path).read_text(), re.M)
    if not found:
        fail('no scan_chain_count in ' + path)
    return int(found.group(1))


# ---------------------------------------------------------------------------
# Prepare
# ---------------------------------------------------------------------------

def check_chains(netlist, chains, chain_count):
    errors = []
    if sorted(chains) != list(range(len(chains))):
        errors.append('chain numbers are not 0 to %d: %s' % (len(chains) - 1, sorted(chains)))
    if len(chains) != chain_count:
        errors.append('%d chains in the table, %d in the settings' % (len(chains), chain_count))
    for port in ('scan_in', 'scan_out'):
        width = netlist.ports.get(port, (None, 0))[1]
        if width != chain_count:
            errors.append('port %s has %d bits for %d chains' % (port, width, chain_count))

    seen = {}
    for chain, rows in sorted(chains.items()):
        positions = [row[0] for row in rows]
        if positions != list(range(len(rows))):
            errors.append('chain %d: positions are not 0 to %d in order' % (chain, len(rows) - 1))
        clocks = {row[1] for row in rows}
        if len(clocks) != 1 or not clocks <= set(DOMAINS):
            errors.append('chain %d: clocks %s, wanted one of %s' % (chain, sorted(clocks), DOMAINS))
        for position, clock, instance, cell in rows:
            if instance in seen:
                errors.append('%s is in chain %d and chain %d' % (instance, seen[instance], chain))
            seen[instance] = chain
            # repair may resize a flop after the stitch
            if not SCAN_FLOP.match(netlist.cells.get(instance, '')) or not SCAN_FLOP.match(cell):
                errors.append('chain %d position %d: %s is %s in the netlist, %s in the table'
                              % (chain, position, instance, netlist.cells.get(instance, 'missing'), cell))

    # Spare registers stay out of the chains with their clock, scan enable
    # and scan data pins on tie cells; any other scan flop must be in one.
    tie_nets = {pins.get('L_LO') for name, pins in netlist.pins.items() if netlist.cells[name].startswith('sg13g2_tielo')}
    left_out = []
    spares = 0
    for name, cell in netlist.cells.items():
        if not SCAN_FLOP.match(cell) or name in seen:
            continue
        tied = all(netlist.pins[name].get(pin) in tie_nets for pin in ('CLK', 'SCE', 'SCD'))
        if name.startswith(SPARE_PREFIX) and tied:
            spares += 1
        else:
            left_out.append(name)
    print('scan_shift: %d spare registers outside the chains, clock and scan pins tied low' % spares)
    if left_out:
        errors.append('%d scan flops in no chain, such as %s' % (len(left_out), left_out[:5]))
    plain = ['%s (%s)' % (name, cell) for name, cell in netlist.cells.items()
             if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) and cell != CLOCK_GATE]
    if plain:
        errors.append('%d sequential cells without scan, such as %s' % (len(plain), plain[:5]))
    if errors:
        fail('chain table and netlist disagree:\n  ' + '\n  '.join(errors))


def reset_source(netlist, drivers, net):
    """Where a RESET_B net comes from, through buffers and inverters."""
    inverted = False
    for _ in range(1000):
        net = netlist.aliases.get(net, net)
        if net in ("1'b1", "1'h1", "1'b0", "1'h0"):
            return 'tied', 'high' if net.endswith('1') != inverted else 'low'
        if net in RESET_PORTS:
            return ('inverted', 'inverted from ' + net) if inverted else ('reset', net)
        if net not in drivers:
            return 'undriven', 'net %s has no driver' % net.strip()
        instance = drivers[net]
        cell = netlist.cells[instance]
        if cell.startswith('sg13g2_buf_'):
            net = netlist.pins[instance]['A']
        elif cell.startswith('sg13g2_inv_'):
            net = netlist.pins[instance]['A']
            inverted = not inverted
        elif cell == 'sg13g2_tiehi':
            return 'tied', 'low' if inverted else 'high'
        elif cell == 'sg13g2_tielo':
            return 'tied', 'high' if inverted else 'low'
        elif cell.startswith('sg13g2_mux2_') and instance.endswith('.u_bypass'):
            if inverted:
                return 'inverted', 'inverted from ' + instance
            return 'reset', instance
        else:
            return 'logic', 'driven by %s (%s)' % (instance, cell)
    return 'loop', 'a loop of buffers at ' + net.strip()


def reset_nets(netlist, chains):
    """RESET_B nets of each domain's flops that come from a reset bypass,
    and the count of flops whose RESET_B is tied high."""
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin in ('X', 'Y', 'L_HI', 'L_LO', 'Q', 'Q_N', 'GCLK'):
            if pin in pins:
                drivers[pins[pin]] = instance
    nets = {domain: set() for domain in DOMAINS}
    tied_count = 0
    errors = []
    for rows in chains.values():
        for _, clock, instance, _ in rows:
            net = netlist.pins[instance].get('RESET_B')
            if net is None:
                errors.append('%s has no RESET_B connection' % instance)
                continue
            kind, detail = reset_source(netlist, drivers, net)
            if kind == 'reset':
                nets[clock].add(net)
            elif (kind, detail) == ('tied', 'high'):
                tied_count += 1
            else:
                errors.append('%s: RESET_B %s %s' % (instance, net.strip(),
                                                     'tied low' if kind == 'tied' else detail))
    if errors:
        fail('%d flops with a bad reset pin, such as:\n  %s' % (len(errors), '\n  '.join(errors[:10])))
    return nets, tied_count


def patch_cells(source, target):
    """Copy of the kit's cell models whose flops drive Q 1 ns after the edge.

    With ideal clocks every flop behind a clock gate or buffer samples one
    delta later than a flop on the clock port itself, and the kit's models
    change Q in the same time step, so a chain from one to the other would
    lose a bit. The delay stands for the hold margin that the clock tree
    gives the real layout.
    """
    text = Path(source).read_text()
    patched = []
    count = 0
    for block in re.split(r'(?=^module\s)', text, flags=re.M):
        found = re.match(r'module\s+(\w+)', block)
        if found and re.match(r'sg13g2_s?df\w*$', found.group(1)):
            block, changed = re.subn(r'^(\s*)buf\s*\((Q(?:_N)?),', r'\1buf #1 (\2,', block, flags=re.M)
            if changed == 0:
                fail('no Q output found in the model of ' + found.group(1))
            count += 1
        patched.append(block)
    if count == 0:
        fail('no flop models in ' + source)
    Path(target).write_text(''.join(patched))
    return count


def prepare(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    chain_count = read_chain_count(arguments.settings)
    check_chains(netlist, chains, chain_count)
    nets, tied_count = reset_nets(netlist, chains)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    models = patch_cells(arguments.cells, out / 'cells.v')

    lengths = [len(chains[chain]) for chain in range(chain_count)]
    domains = [DOMAINS.index(chains[chain][0][1]) for chain in range(chain_count)]
    offsets = [sum(lengths[:chain]) for chain in range(chain_count)]
    fifo = [offsets[chain] + position for chain in range(chain_count)
            for position, _, instance, _ in chains[chain] if instance.startswith(FIFO_PREFIX)]
    if not fifo:
        fail('no flops of %s in the chains' % FIFO_PREFIX)
    lines = [
        '// Generated by scripts/scan_shift.py from %s and %s' % (arguments.netlist, arguments.chains),
        '',
        'localparam int CHAIN_COUNT = %d;' % chain_count,
        'localparam int FLOP_COUNT = %d;' % sum(lengths),
        'localparam int LONGEST_CHAIN = %d;' % max(lengths),
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};" % ', '.join(map(str, lengths)),
        "localparam int CHAIN_OFFSET [CHAIN_COUNT] = '{%s};" % ', '.join(map(str, offsets)),
        "localparam int CHAIN_DOMAIN [CHAIN_COUNT] = '{%s};" % ', '.join(map(str, domains)),
        'localparam int TIED_RESET_PINS = %d;' % tied_count,
        '',
        '// Peak FIFO flops, both sides, as chain-order indices',
        'localparam int FIFO_FLOP_COUNT = %d;' % len(fifo),
        "localparam int FIFO_FLOP_INDEX [FIFO_FLOP_COUNT] = '{%s};" % ', '.join(map(str, fifo)),
        '',
        '// Q of each flop, in chain order',
        'wire [FLOP_COUNT-1:0] chain_flops;',
    ]
    for chain in range(chain_count):
        for position, _, instance, _ in chains[chain]:
            net = netlist.pins[instance].get('Q')
            if net is None or not re.match(r'[A-Za-z_\\]', net):
                fail('%s has no Q net' % instance)
            lines.append('assign chain_flops[%d] = dut.%s;' % (offsets[chain] + position, net))
    lines.append('')
    for index, domain in enumerate(DOMAINS):
        names = sorted(nets[domain])
        if not names:
            fail('no reset nets in domain ' + domain)
        lines.append('localparam int RESET_NET_COUNT_%d = %d;' % (index, len(names)))
        lines.append('wire [RESET_NET_COUNT_%d-1:0] reset_nets_%d = {' % (index, index))
        lines.append(',\n'.join('  dut.' + name for name in names))
        lines.append('};')
        lines.append('')
    (out / 'scan_chains.svh').write_text('\n'.join(lines))

    print('scan_shift: %d chains, %d flops, lengths %d to %d' % (chain_count, sum(lengths), min(lengths), max(lengths)))
    for index, domain in enumerate(DOMAINS):
        print('scan_shift: %-8s %2d chains, %5d flops, %4d reset nets' % (
            domain, domains.count(index), sum(length for length, owner in zip(lengths, domains) if owner == index),
            len(nets[domain])))
    print('scan_shift: %d flops with a tied reset pin, %d peak FIFO flops, %d flop models given a 1 ns Q delay' % (
        tied_count, len(fifo), models))


# ---------------------------------------------------------------------------
# Break
# ---------------------------------------------------------------------------

def break_chains(arguments):
    """Netlist copy in which two scan inputs trade their loads."""
    first, second = arguments.swap
    text = Path(arguments.netlist).read_text()
    body_start = text.index(';', text.index('module')) + 1
    head, body = text[:body_start], text[body_start:]
    pattern = re.compile(r'\(\s*scan_in\[(%d|%d)\]\s*\)' % (first, second))
    swapped = {first: 0, second: 0}

    def swap(found):
        bit = int(found.group(1))
        swapped[bit] += 1
        return '(scan_in[%d])' % (second if bit == first else first)

    body = pattern.sub(swap, body)
    if min(swapped.values()) == 0:
        fail('scan_in[%d] or scan_in[%d] has no load to swap: %s' % (first, second, swapped))
    Path(arguments.out).write_text(head + body)
    print('scan_shift: scan_in[%d] and scan_in[%d] swapped at %d and %d loads' % (
        first, second, swapped[first], swapped[second]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('prepare')
    command.add_argument('--netlist', required=True)
    command.add_argument('--chains', required=True)
    command.add_argument('--settings', required=True)
    command.add_argument('--cells', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('break')
    command.add_argument('--netlist', required=True)
    command.add_argument('--swap', nargs=2, type=int, required=True)
    command.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.command == 'prepare':
        prepare(arguments)
    else:
        break_chains(arguments)


if __name__ == '__main__':
    main()
