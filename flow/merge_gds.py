#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py  Final DEF streamed to GDS with kit cell layouts
# ===========================================================================
"""Usage: merge_gds.py --def DEF --lef LEF... --map MAP --gds GDS... --allow-empty REGEX --out GDS"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--gds', nargs='+', required=True)
    parser.add_argument('--allow-empty', default='^$')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # Layout from the DEF, with the cells as their LEF views
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.map_file = arguments.map
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit('merge_gds: %d top cells in %s' % (len(tops), arguments.def_file))
    top = tops[0]
    placed = set()
    for index in top.each_child_cell():
        placed.add(layout.cell(index).name)

    # Kit layouts replace the LEF views cell by cell. Via cells that the
    # DEF reader makes have names of their own and stay.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in arguments.gds:
        kit = db.Layout()
        kit.read(path)
        drawn.update(cell.name for cell in kit.each_cell())
        layout.read(path, merge)

    # Kit cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(arguments.allow_empty)
    missing = sorted(name for name in placed
                     if name not in drawn and not name.startswith('VIA_') and not allowed.search(name))
    if missing:
        sys.exit('merge_gds: no layout for %d cells, such as %s' % (len(missing), ', '.join(missing[:5])))

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not allowed.search(cell.name))
    if len(layout.top_cells()) != 1:
        sys.exit('merge_gds: top cells %s' % ', '.join(cell.name for cell in layout.top_cells()))
    if empty:
        sys.exit('merge_gds: %d empty cells, such as %s' % (len(empty), ', '.join(empty[:5])))

    layout.write(arguments.out)
    print('merge_gds: %s written, top cell %s, %d cell masters placed, %d drawn cells read'
          % (arguments.out, top.name, len(placed), len(drawn)))


if __name__ == '__main__':
    main()
