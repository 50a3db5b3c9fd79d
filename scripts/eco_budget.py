#!/usr/bin/env python3
# ===========================================================================
# eco_budget.py  Cells the ECO adds or moves, against its budget
# ===========================================================================
"""Usage: eco_budget.py --base DEF --eco DEF --lef LEF..."""

import argparse
import os
import sys

from check_targets import CLOCK_GATES, Layout, Library, clock_tree, describe, fault, faults

# The share of the base revision's standard cells that the ECO may add or
# move, from the specification's ECO requirements.
BUDGET_PERCENT = 3

FILLER_CLASSES = ('CORE SPACER', 'CORE WELLTAP')


def kinds(layout, library):
    """Placed standard cells and physical-only cells, by name."""
    cells = {}
    physical = {}
    for name, master in layout.components.items():
        kind = library.classes.get(master, '')
        if not kind.startswith('CORE'):
            continue
        if layout.places[name] is None or layout.places[name][0] == 'COVER':
            fault('%s: %s is not placed' % (layout.path, name))
        elif kind in FILLER_CLASSES:
            physical[name] = master
        else:
            cells[name] = master
    return cells, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='final DEF of the base revision')
    parser.add_argument('--eco', required=True, help='final DEF of the ECO revision')
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()
    for path in [arguments.base, arguments.eco] + arguments.lef:
        if not os.path.isfile(path):
            fault('inputs: no file %s' % path)
    if faults:
        report()

    library = Library(arguments.lef)
    base = Layout(arguments.base, library)
    eco = Layout(arguments.eco, library)
    base_cells, base_physical = kinds(base, library)
    eco_cells, eco_physical = kinds(eco, library)

    # Standard cells
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = sorted(set(base_cells) & set(eco_cells))
    resized = [name for name in kept if eco_cells[name] != base_cells[name]]
    moved = [name for name in kept if eco.places[name][1:] != base.places[name][1:]]
    budget = BUDGET_PERCENT * len(base_cells) // 100
    spent = len(added) + len(moved)
    print('eco_budget: base %s, ECO %s' % (arguments.base, arguments.eco))
    print('standard cells     base %6d  ECO %6d  (placed, without fillers and tap cells)'
          % (len(base_cells), len(eco_cells)))
    print('  added            %6d' % len(added))
    print('  removed          %6d' % len(removed))
    print('  resized          %6d  (%d of them also moved)' % (len(resized), len(set(resized) & set(moved))))
    print('  moved            %6d  (place or orientation)' % len(moved))
    for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        if names:
            print('  first %-8s %s' % (title, ', '.join(names[:3])))
    print('fillers and taps   base %6d  ECO %6d  added %d, removed %d'
          % (len(base_physical), len(eco_physical), len(set(eco_physical) - set(base_physical)),
             len(set(base_physical) - set(eco_physical))))
    print('budget             %6d  (%d%% of %d, rounded down), added and moved %d'
          % (budget, BUDGET_PERCENT, len(base_cells), spent))
    if spent > budget:
        fault('added and moved %d cells (%d added, %d moved), which exceed the budget of %d'
              % (spent, len(added), len(moved), budget))

    # Clock tree
    base_tree = clock_tree(base, library)
    eco_tree = clock_tree(eco, library)
    differ = sorted(name for name in base_tree & eco_tree
                    if eco.components[name] != base.components[name] or eco.places[name] != base.places[name])
    print('clock tree         base %6d  ECO %6d  (%d clock gates in the base; buffers, inverters and gates'
          ' from the clock ports to the register and SRAM clock pins)'
          % (len(base_tree), len(eco_tree), sum(base.components[name] in CLOCK_GATES for name in base_tree)))
    if len(eco_tree) != len(base_tree):
        fault('clock tree: %d cells %s in the ECO than in the base (%d against %d)'
              % (abs(len(eco_tree) - len(base_tree)), 'more' if len(eco_tree) > len(base_tree) else 'fewer',
                 len(eco_tree), len(base_tree)))
    lost = sorted(base_tree - eco_tree)
    if lost:
        fault('clock tree: %d cells of the base are not in the ECO tree, such as %s' % (len(lost), lost[0]))
    extra = sorted(eco_tree - base_tree)
    if extra:
        fault('clock tree: %d cells of the ECO are not in the base tree, such as %s' % (len(extra), extra[0]))
    for name in differ[:5]:
        fault('clock tree: %s is %s in the ECO, %s in the base' % (name, describe(eco, name), describe(base, name)))
    if len(differ) > 5:
        fault('clock tree: %d more cells differ in master or place' % (len(differ) - 5))
    report()


def report():
    for text in faults:
        print('FAULT ' + text)
    print('eco_budget: %d faults' % len(faults))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
