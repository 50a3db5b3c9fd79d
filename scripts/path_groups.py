#!/usr/bin/env python3
# ===========================================================================
# path_groups.py  Worst setup slack of each unit's paths from sign-off
# ===========================================================================
"""Usage: path_groups.py RUN_FOLDER [--rst]

Reads timing/func/slow_1p08V_125C/sta.tsv of a sign-off run, one row per
endpoint with its worst path, and gives each group of the specification's
table its worst slack, failing endpoints and worst path."""

import argparse
import os
import sys

CORNER = 'slow_1p08V_125C'
KINDS = ('setup', 'recovery', 'output setup')


def unit(pin):
    return pin.split('.')[0] if pin.startswith('u_') else 'port'


def group(start, end, kind):
    """The specification's groups, first match wins."""
    if kind == 'recovery':
        return 'resets (recovery)'
    if kind == 'output setup' or unit(start) == 'port' or unit(end) == 'port':
        return 'ports'
    if start.startswith('u_line_buffer.') and '.u_sram.' in start:
        return 'line-buffer SRAM read'
    if end.startswith('u_line_buffer.') and '.u_sram.' in end:
        return 'line-buffer SRAM write and address'
    if unit(start) == 'u_seed_table' and unit(end) == 'u_seed_table':
        return 'seed-table loop'
    if unit(end) == 'u_seed_table':
        return 'seed test to seed table'
    if 'u_axil_regs' in (unit(start), unit(end)):
        return 'AXI slave'
    names = {'u_seed_test': 'seed test', 'u_summer': 'summers', 'u_window': 'window',
             'u_line_buffer': 'line buffer, other', 'u_peak_fifo': 'peak FIFO', 'u_pixel_input': 'pixel input',
             'u_counters': 'counters', 'u_core_reset': 'reset synchronizers', 'u_axi_reset': 'reset synchronizers',
             'u_read_reset': 'reset synchronizers'}
    return names.get(unit(end), 'other (' + unit(end) + ')')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run')
    parser.add_argument('--rst', action='store_true')
    arguments = parser.parse_args()

    path = os.path.join(arguments.run, 'timing', 'func', CORNER, 'sta.tsv')
    if not os.path.isfile(path):
        sys.exit(f'path_groups: {path} not found')

    groups = {}
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max':
                continue
            if len(fields) < 7 or fields[2] not in KINDS:
                sys.exit(f'path_groups: {path}:{number}: unexpected slack row: {line.strip()}')
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f'path_groups: {path}:{number}: slack is not a number: {fields[4]}')
            end, start = fields[5], fields[6]
            entry = groups.setdefault(group(start, end, fields[2]), [None, 0, 0])
            if entry[0] is None or slack < entry[0][0]:
                entry[0] = (slack, start, end)
            entry[1] += slack < 0
            entry[2] += 1
            rows += 1
    if rows == 0:
        sys.exit(f'path_groups: {path} holds no setup rows')

    ordered = sorted(groups.items(), key=lambda item: item[1][0][0])
    if arguments.rst:
        rule = '=' * 36 + '  ' + '=' * 9 + '  ' + '=' * 13 + '  ' + '=' * 60
        print(rule)
        print(f'{"Group":36s}  {"Slack ns":9s}  {"Failing":13s}  Worst path')
        print(rule)
        for name, ((slack, start, end), failing, total) in ordered:
            print(f'{name:36s}  {slack:+9.3f}  {f"{failing} of {total}":13s}  {start} to {end}')
        print(rule)
    else:
        for name, ((slack, start, end), failing, total) in ordered:
            print(f'{name}\t{slack:.3f}\t{failing}\t{total}\t{start}\t{end}')


if __name__ == '__main__':
    main()
