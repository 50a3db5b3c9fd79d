#!/usr/bin/env python3
# ===========================================================================
# metal_diff.py  Cells, nets and masks changed between two layouts
# ===========================================================================
"""Usage: metal_diff.py --before DEF --after DEF --plan TSV --held LAYER... [--out TSV]

Compares a metal-only revision's DEF with the layout that it was made
from. Every cell must keep its master and place, and every layer named by
--held (metal or via) must keep its wires, vias and fill exactly. Prints
the nets whose wiring changed, apart those that the plan connects, and the
layers that changed. Exits 1 on a FAULT.
"""

import argparse
import re
import sys

VIA_LAYERS = [
    (re.compile(r'^Via1', re.I), ('Metal1', 'Via1', 'Metal2')),
    (re.compile(r'^Via2', re.I), ('Metal2', 'Via2', 'Metal3')),
    (re.compile(r'^Via3', re.I), ('Metal3', 'Via3', 'Metal4')),
    (re.compile(r'^Via4', re.I), ('Metal4', 'Via4', 'Metal5')),
    (re.compile(r'^TopVia1', re.I), ('Metal5', 'TopVia1', 'TopMetal1')),
    (re.compile(r'^TopVia2', re.I), ('TopMetal1', 'TopVia2', 'TopMetal2')),
]
LAYER = re.compile(r'^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$')


def fail(message):
    sys.exit('metal_diff: ' + message)


def section(text, name, path):
    match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.S | re.M)
    if not match:
        fail('%s has no %s section' % (path, name))
    return match.group(1)


def read_def(path):
    text = open(path).read()
    components = {}
    for statement in section(text, 'COMPONENTS', path).split(';'):
        fields = statement.split()
        if len(fields) < 3:
            continue
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        components[fields[1]] = (fields[2], place.groups() if place else None)
    via_layers = {}
    vias = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if vias:
        for statement in vias.group(1).split(';'):
            fields = statement.split()
            if len(fields) < 2:
                continue
            layers = re.search(r'\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', statement)
            if layers:
                via_layers[fields[1]] = layers.groups()
            else:
                via_layers[fields[1]] = tuple(sorted(set(re.findall(r'\+\s+RECT\s+(\S+)', statement))))
    pins = {}
    for statement in section(text, 'NETS', path).split(';'):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != '-':
            continue
        for component, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0]):
            pins[(component.replace('\\', ''), pin)] = fields[1].replace('\\', '')
    nets = {}
    for name in ('NETS', 'SPECIALNETS'):
        for statement in section(text, name, path).split(';'):
            fields = statement.split()
            if len(fields) < 2 or fields[0] != '-':
                continue
            nets[(name, fields[1])] = shapes(statement, via_layers, path)
    return components, nets, pins


def layers_of_via(name, via_layers, path):
    if name in via_layers:
        return via_layers[name]
    for pattern, layers in VIA_LAYERS:
        if pattern.match(name):
            return layers
    fail('%s: via %s has no known layers' % (path, name))


def shapes(statement, via_layers, path):
    """Each wire, patch and via of a net, with the layers that it draws."""
    found = {}
    routing = re.split(r'\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+', statement)[1:]
    for element in routing:
        element = re.split(r'\s+\+\s+', element.strip())[0]
        tokens = element.split()
        if not tokens:
            continue
        layer = tokens[0]
        if not LAYER.match(layer):
            fail('%s: routing element not read: %s' % (path, element[:80]))
        rest = ' '.join(tokens[1:])
        drawn = {layer}
        for via in re.findall(r'\)\s*([A-Za-z]\w*)\s*(?=\(|$)', rest):
            if via in ('RECT', 'MASK', 'VIRTUAL', 'SHAPE'):
                continue
            drawn |= set(layers_of_via(via, via_layers, path))
        key = layer + ' ' + rest
        found[key] = found.get(key, set()) | drawn
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--held', nargs='+', required=True)
    parser.add_argument('--out')
    arguments = parser.parse_args()

    before_cells, before_nets, before_pins = read_def(arguments.before)
    after_cells, after_nets, after_pins = read_def(arguments.after)
    faults = []

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    resized = sorted(name for name in set(before_cells) & set(after_cells)
                     if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1] != after_cells[name][1])
    for kind, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        for name in names:
            faults.append('cell %s %s' % (name, kind))

    planned = set()
    for line in open(arguments.plan):
        fields = line.rstrip('\n').split('\t')
        if line.startswith('#') or fields[0] == 'instance':
            continue
        if len(fields) != 3:
            fail('plan line not read: %s' % line.strip())
        planned.add(fields[2])
        if (fields[0], fields[1]) in before_pins:
            planned.add(before_pins[(fields[0], fields[1])])
    changed = {}
    for key in set(before_nets) | set(after_nets):
        old = before_nets.get(key, {})
        new = after_nets.get(key, {})
        if old == new:
            continue
        layers = set()
        for element in set(old) ^ set(new):
            layers |= old.get(element, set()) | new.get(element, set())
        changed[key] = layers

    # the plan's nets, by their DEF names
    def plain(name):
        return name.replace('\\', '')

    touched = {key for key in changed if plain(key[1]) in planned}
    for name in planned:
        if not any(plain(key[1]) == name for key in changed):
            faults.append('planned net %s has the same wiring as before' % name)
    others = sorted(set(changed) - touched)
    masks = sorted(set().union(*changed.values()) if changed else set())
    for layer in arguments.held:
        if layer in masks:
            nets = sorted(plain(key[1]) for key, layers in changed.items() if layer in layers)
            faults.append('held layer %s changed on %d nets (%s)' % (layer, len(nets), ' '.join(nets[:5])))

    print('metal_diff: cells added %d, removed %d, moved %d, resized %d'
          % (len(added), len(removed), len(moved), len(resized)))
    print('metal_diff: %d nets rewired, %d of them in the plan; %d other nets moved by the router'
          % (len(changed), len(touched), len(others)))
    for kind, name in others:
        print('metal_diff: moved to make way: %s %s on %s'
              % (kind.lower(), plain(name), ' '.join(sorted(changed[(kind, name)]))))
    print('metal_diff: masks changed: %s' % ' '.join(masks))
    print('metal_diff: masks held: %s' % ' '.join(arguments.held))
    if arguments.out:
        with open(arguments.out, 'w') as table:
            table.write('# Generated by scripts/metal_diff.py from %s and %s\n' % (arguments.before, arguments.after))
            table.write('net\tkind\tlayers\n')
            for key in sorted(changed):
                table.write('%s\t%s\t%s\n' % (plain(key[1]), 'planned' if key in touched else 'moved',
                                              ' '.join(sorted(changed[key]))))
    for fault in faults:
        print('FAULT ' + fault)
    if faults:
        sys.exit(1)


if __name__ == '__main__':
    main()
