#!/usr/bin/env python3
# ===========================================================================
# spare_table.py  Spare cells of a layout, for metal-only changes
# ===========================================================================
"""Usage: spare_table.py --def DEF --out TSV [--used TSV]

Writes each spare cell and tie cell of the layout with its cell, placement
and the free input nets, and fails when the layout holds no spare, a spare
is not fixed, or a spare input is not on a tie net. Spares that a metal
change used (--used, as flow/a1_plan.py lists them) are marked with their
role, must be wired off the tie nets, and are not counted as free.
"""

import argparse
import re
import sys

SPARE = re.compile(r'^spare_(\d+)_')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--used')
    arguments = parser.parse_args()

    used = {}
    if arguments.used:
        for line in open(arguments.used):
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or fields[0] == 'spare':
                continue
            if len(fields) < 4:
                sys.exit('spare_table: line of %s not read: %s' % (arguments.used, line.strip()))
            used[fields[0]] = fields[3]

    text = open(arguments.def_file).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not units or not components or not nets:
        sys.exit('spare_table: %s lacks units, components or nets' % arguments.def_file)
    scale = float(units.group(1))

    faults = []
    spares = []
    for statement in components.group(1).split(';'):
        fields = statement.split()
        if len(fields) < 3 or not SPARE.match(fields[1]):
            continue
        match = COMPONENT.match(statement.replace('\n', ' '))
        if not match:
            faults.append('%s: placement not read' % fields[1])
            continue
        name, cell, status, x, y, orient = match.groups()
        if status != 'FIXED':
            faults.append('%s is %s, not FIXED' % (name, status))
        spares.append((name, cell, int(x) / scale, int(y) / scale, orient))

    # Pins of the spares, by net
    tie_nets = set()
    pins = {}
    for statement in nets.group(1).split(';'):
        fields = statement.split()
        if len(fields) < 2:
            continue
        net = fields[1]
        for component, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0]):
            if SPARE.match(component):
                pins.setdefault(component, []).append((pin, net))
                if pin == 'L_LO':
                    tie_nets.add(net)

    if not spares:
        faults.append('no spare cell in %s' % arguments.def_file)
    with open(arguments.out, 'w') as table:
        table.write('# Spare and tie cells of %s\n' % arguments.def_file)
        table.write('instance\tcell\tx_um\ty_um\torient\tinputs\tuse\n')
        for name, cell, x, y, orient in spares:
            inputs = sorted(pin for pin, net in pins.get(name, []) if pin != 'L_LO')
            if name in used:
                wired = [pin for pin, net in pins.get(name, []) if net not in tie_nets]
                if not wired:
                    faults.append('%s is listed as used but every pin is on a tie net' % name)
                inputs = sorted(pin for pin, net in pins.get(name, []) if pin != 'L_LO' and net in tie_nets)
            else:
                for pin, net in pins.get(name, []):
                    if pin != 'L_LO' and net not in tie_nets:
                        faults.append('%s/%s is on %s, not on a spare tie net' % (name, pin, net))
            table.write('%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n' % (name, cell, x, y, orient, ','.join(inputs) or '.',
                                                          'used: ' + used[name] if name in used else 'free'))
        for name in sorted(set(used) - {spare[0] for spare in spares}):
            faults.append('%s is listed as used but is not a spare of the layout' % name)

    clusters = {SPARE.match(name).group(1) for name, _, _, _, _ in spares}
    ties = sum(1 for _, cell, _, _, _ in spares if cell.startswith('sg13g2_tie'))
    print('spare_table: %d clusters, %d spare cells (%d used), %d tie cells in %s'
          % (len(clusters), len(spares) - ties, len(used), ties, arguments.out))
    for text in faults:
        print('FAULT %s' % text)
    print('spare_table: %d faults' % len(faults))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
