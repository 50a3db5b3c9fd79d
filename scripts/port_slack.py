#!/usr/bin/env python3
# ===========================================================================
# port_slack.py  Worst port slack of each interface from sign-off
# ===========================================================================
"""Usage: port_slack.py RUN_FOLDER BLOCK_FOLDER [--rst]

Setup at the slow corner, hold at the fast one. Outputs come from the
sign-off run's timing/func/CORNER/sta.tsv, whose rows end at each port.
Those rows keep only each register's worst path, which can hide an input's,
so inputs come from the hand-off block session (check/block_CORNER.tsv),
which times every port with sign-off's constraints and parasitics."""

import argparse
import os
import sys

CORNERS = (('setup', 'max', 'slow_1p08V_125C', 'slow'), ('hold', 'min', 'fast_1p32V_m40C', 'fast'))

# name, side of the path that the port is on, port prefixes
INTERFACES = (
    ('pix_* in', 'start', ('pix_data[', 'pix_valid', 'pix_sof', 'pix_eor')),
    ('pix_ready out', 'end', ('pix_ready',)),
    ('pk_* out', 'end', ('pk_data[', 'pk_valid')),
    ('pk_ready in', 'start', ('pk_ready',)),
    ('axi_* in', 'start', ('axi_awaddr[', 'axi_awvalid', 'axi_wdata[', 'axi_wstrb[', 'axi_wvalid', 'axi_bready',
                           'axi_araddr[', 'axi_arvalid', 'axi_rready')),
    ('axi_* out', 'end', ('axi_awready', 'axi_wready', 'axi_bresp[', 'axi_bvalid', 'axi_arready', 'axi_rdata[',
                          'axi_rresp[', 'axi_rvalid')),
)

faults = []


def port_of(name, prefixes):
    """A bus prefix ends in '[' and matches its bits; any other is a whole name."""
    return any(name.startswith(prefix) if prefix.endswith('[') else name == prefix for prefix in prefixes)


def read_rows(path, side):
    """Sign-off slack rows of one kind: (slack, endpoint, startpoint)."""
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            try:
                if len(fields) != 7:
                    raise ValueError('%d fields, not 7' % len(fields))
                if fields[1] == side:
                    rows.append((float(fields[4]), fields[5], fields[6]))
            except ValueError as error:
                faults.append('%s:%d: unparsed slack row (%s)' % (path, number, error))
    if not rows:
        faults.append('%s: no %s slack rows' % (path, side))
    return rows


def read_block(path, check):
    """Block session rows of one check: (slack, endpoint, port), ports with no path left out."""
    rows = []
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if (fields[0] == 'corner' and len(fields) == 2) or (fields[0] == 'clocks' and len(fields) == 5):
                    continue
                if fields[0] == 'end':
                    ended = True
                    continue
                if fields[0] != 'port' or len(fields) != 6:
                    raise ValueError('unknown line')
                if fields[2] == 'input' and fields[3] == check and fields[4] != 'none':
                    rows.append((float(fields[4]), fields[5], fields[1]))
            except ValueError as error:
                faults.append('%s:%d: unparsed line (%s)' % (path, number, error))
    if not ended:
        faults.append('%s has no end line, so it may be cut short' % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run')
    parser.add_argument('block')
    parser.add_argument('--rst', action='store_true', help='a list-table for the documents')
    arguments = parser.parse_args()

    results = {}
    for check, side, corner, short in CORNERS:
        path = os.path.join(arguments.run, 'timing', 'func', corner, 'sta.tsv')
        block = os.path.join(arguments.block, 'check', 'block_%s.tsv' % short)
        for needed in (path, block):
            if not os.path.isfile(needed):
                faults.append('no file %s' % needed)
        if not os.path.isfile(path) or not os.path.isfile(block):
            continue
        rows = read_rows(path, side)
        inputs = read_block(block, check)
        for name, where, prefixes in INTERFACES:
            if where == 'start':
                found = [(slack, end, port) for slack, end, port in inputs if port_of(port, prefixes)]
            else:
                found = [(slack, end, start) for slack, end, start in rows if port_of(end, prefixes)]
            if not found:
                faults.append('%s: no %s path at %s' % (name, check, corner))
            results[(name, check)] = min(found) if found else None
    report(results, arguments.rst)
    for text in faults:
        print('FAULT ' + text)
    print('port_slack: %d faults' % len(faults))
    sys.exit(1 if faults else 0)


def report(results, rst):
    def cell(name, check):
        if (name, check) not in results:
            return 'not read', ''
        found = results[(name, check)]
        if found is None:
            return 'no row', ''
        slack, end, start = found
        return '%+.3f' % slack, '%s to %s' % (start, end)

    if rst:
        print('.. list-table::\n   :header-rows: 1\n')
        print('   * - Interface\n     - Setup, slow (ns)\n     - Hold, fast (ns)')
        for name, _, _ in INTERFACES:
            print('   * - %s\n     - %s\n     - %s' % (name, cell(name, 'setup')[0], cell(name, 'hold')[0]))
    else:
        for name, _, _ in INTERFACES:
            for check in ('setup', 'hold'):
                slack, path = cell(name, check)
                print('port_slack: %-14s %-5s %8s  %s' % (name, check, slack, path))


if __name__ == '__main__':
    main()
