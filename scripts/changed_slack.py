#!/usr/bin/env python3
# ===========================================================================
# changed_slack.py  Slack at the endpoints of a metal change
# ===========================================================================
"""Usage: changed_slack.py --endpoints TSV --run DIR

Reads the timing tables of a sign-off run (timing/MODE/CORNER/sta.tsv) and
gives the worst setup and hold slack at the register and clock-gate pins
that a metal change reaches, as flow/a1_plan.py lists them, in each mode
and corner. A table's row holds the worst path of its endpoint, whichever
input it comes through. Fails when a table is missing or unread, when an
endpoint has no setup or no hold row in the functional mode's tables, or
when a slack is negative.
"""

import argparse
import os
import sys

CORNERS = ['slow_1p08V_125C', 'fast_1p32V_m40C']
MODES = ['func', 'shift']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--endpoints', required=True)
    parser.add_argument('--run', required=True)
    arguments = parser.parse_args()

    endpoints = [line.strip() for line in open(arguments.endpoints)
                 if line.strip() and not line.startswith('#') and line.strip() != 'endpoint']
    if not endpoints:
        sys.exit('changed_slack: no endpoint in %s' % arguments.endpoints)
    wanted = set(endpoints)
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.run, 'timing', mode, corner, 'sta.tsv')
            if not os.path.exists(path):
                faults.append('%s is missing' % path)
                continue
            worst = {}
            found = {'setup': set(), 'hold': set()}
            for number, line in enumerate(open(path), 1):
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'slack':
                    continue
                if len(fields) < 6:
                    faults.append('%s:%d: slack row not read' % (path, number))
                    continue
                check, endpoint = fields[2], fields[5]
                if endpoint not in wanted or check not in found:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    faults.append('%s:%d: slack %s not read' % (path, number, fields[4]))
                    continue
                found[check].add(endpoint)
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, endpoint, fields[6] if len(fields) > 6 else '')
            for check in ('setup', 'hold'):
                missing = sorted(wanted - found[check])
                if mode == 'func' and missing:
                    faults.append('%s %s %s: %d endpoints without a row, such as %s'
                                  % (mode, corner, check, len(missing), missing[0]))
                if check in worst:
                    slack, endpoint, start = worst[check]
                    print('changed_slack: %-5s %-15s %-5s %8.3f ns  %d endpoints, worst %s from %s'
                          % (mode, corner, check, slack, len(found[check]), endpoint, start))
                    if slack < 0:
                        faults.append('%s %s %s slack %.3f ns at %s' % (mode, corner, check, slack, endpoint))
    for fault in faults:
        print('FAULT ' + fault)
    print('changed_slack: %d endpoints, %d faults' % (len(endpoints), len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
