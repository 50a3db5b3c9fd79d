#!/usr/bin/env python3
# ===========================================================================
# fill_metal1.py  Fill cells of a routed layout beside routed Metal1
# ===========================================================================
"""Usage: fill_metal1.py --def DEF [--margin UM] [--sample N]

For each decap and fill cell of the layout, whether a routed Metal1 shape
comes within the margin of its outline. The fill trial uses it to show
where the fill placed after routing kept decap cells out.
"""

import argparse
import collections
import re
import sys

WIDTHS = {'sg13g2_decap_8': 3.36, 'sg13g2_decap_4': 1.92, 'sg13g2_fill_2': 0.96, 'sg13g2_fill_1': 0.48}
ROW_HEIGHT = 3.78


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--margin', type=float, default=0.3, help='um around the outline')
    parser.add_argument('--sample', type=int, default=20000, help='cells of each kind looked at, the first in the DEF')
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not units or not components or not nets:
        sys.exit('fill_metal1: %s lacks units, components or nets' % arguments.def_file)
    scale = int(units.group(1))
    margin = round(arguments.margin * scale)
    height = round(ROW_HEIGHT * scale)

    cells = collections.defaultdict(list)
    pattern = r'-\s+\S+\s+(%s)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)' % '|'.join(WIDTHS)
    for match in re.finditer(pattern, components.group(1)):
        cells[match.group(1)].append((int(match.group(2)), int(match.group(3))))

    # Routed Metal1 segments, with the margin added, by row
    segments = collections.defaultdict(list)
    count = 0
    for match in re.finditer(r'Metal1 \( (-?\d+) (-?\d+) (?:-?\d+ )?\)(?: \( (\S+) (\S+) (?:-?\d+ )?\))?', nets.group(1)):
        x1, y1 = int(match.group(1)), int(match.group(2))
        x2 = x1 if match.group(3) in (None, '*') else int(match.group(3))
        y2 = y1 if match.group(4) in (None, '*') else int(match.group(4))
        box = (min(x1, x2) - margin, max(x1, x2) + margin, min(y1, y2) - margin, max(y1, y2) + margin)
        for row in range(box[2] // height, box[3] // height + 1):
            segments[row].append(box)
        count += 1
    if not cells or not count:
        sys.exit('fill_metal1: no fill cells or no routed Metal1 read in %s' % arguments.def_file)

    def near(x, y, width):
        for x0, x1, y0, y1 in segments.get(y // height, []) + segments.get(y // height + 1, []):
            if x0 < x + width and x1 > x and y0 < y + height and y1 > y:
                return True
        return False

    print('fill_metal1: %s, %d routed Metal1 segments, margin %.2f um' % (arguments.def_file, count, arguments.margin))
    print('%-16s %8s %8s %14s' % ('cell', 'count', 'sampled', 'Metal1 near'))
    for master in sorted(cells):
        sample = cells[master][:arguments.sample]
        width = round(WIDTHS[master] * scale)
        hits = sum(near(x, y, width) for x, y in sample)
        print('%-16s %8d %8d %8d (%2.0f%%)' % (master, len(cells[master]), len(sample), hits, 100.0 * hits / len(sample)))


if __name__ == '__main__':
    main()
