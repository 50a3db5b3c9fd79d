#!/usr/bin/env python3
# ===========================================================================
# count_cells.py  Cells, flops and area of each unit of a netlist
# ===========================================================================
"""Usage: count_cells.py NETLIST LIBERTY..."""

import re
import sys
from collections import Counter, defaultdict, deque


def read_library(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if found and cell and pin is None and cell not in areas:
                    areas[cell] = float(found.group(1))
                if re.match(r'\s*direction\s*:\s*"?output', line) and cell and pin:
                    outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r'\bmodule\b.*?;(.*)\bendmodule\b', text, re.S)
    if not body:
        sys.exit('count_cells: no module in ' + path)
    ports = set(re.findall(r'^\s*output\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;', body.group(1), re.M))
    instances = []
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    for master, name, connections in pattern.findall(body.group(1)):
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', connections)}
        instances.append((master, name.lstrip('\\'), pins))
    return instances, ports


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else '(top)'


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas, outputs = read_library(sys.argv[2:])
    instances, ports = read_netlist(sys.argv[1])

    drivers = {}
    is_anchor = {}
    for index, (master, name, pins) in enumerate(instances):
        anchor = master.startswith('RM_') or 'df' in master or 'gcp' in master
        is_anchor[index] = anchor
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or (master.startswith('RM_') and 'DOUT' in pin):
                drivers[net] = index

    # Flops, clock gates and macros belong to the unit that starts their
    # name. A gate belongs to the unit of the nearest of them that it feeds,
    # by a search backwards from all at once; gates that feed only ports
    # count as (ports).
    owner = {}
    queue = deque()
    for index, (master, name, pins) in enumerate(instances):
        if is_anchor[index]:
            owner[index] = unit_of(name)
            queue.append(index)
    for net, driver in drivers.items():
        if net.split('[')[0].strip() in ports and driver not in owner:
            owner[driver] = '(ports)'
            queue.append(driver)
    while queue:
        index = queue.popleft()
        master, _, pins = instances[index]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                continue
            driver = drivers.get(net)
            if driver is not None and driver not in owner and not is_anchor[driver]:
                owner[driver] = owner[index]
                queue.append(driver)

    cells = Counter()
    flops = Counter()
    area = defaultdict(float)
    macros = Counter()
    unknown = set()
    for index, (master, name, pins) in enumerate(instances):
        unit = owner.get(index, '(unread)')
        if master.startswith('RM_'):
            macros[unit] += 1
            continue
        if master not in areas:
            unknown.add(master)
            continue
        cells[unit] += 1
        area[unit] += areas[master]
        if re.match(r'sg13g2_s?dfrbp', master):
            flops[unit] += 1
    if unknown:
        sys.exit('count_cells: no area for ' + ', '.join(sorted(unknown)))
    if not cells:
        sys.exit('count_cells: no cells found in ' + sys.argv[1])

    print(f"{'unit':<20} {'cells':>8} {'flops':>8} {'area um2':>12} {'macros':>7}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<20} {cells[unit]:>8} {flops[unit]:>8} {area[unit]:>12.0f} {macros[unit]:>7}")
    print(f"{'total':<20} {sum(cells.values()):>8} {sum(flops.values()):>8} "
          f"{sum(area.values()):>12.0f} {sum(macros.values()):>7}")


if __name__ == '__main__':
    main()
