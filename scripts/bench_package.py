#!/usr/bin/env python3
# ===========================================================================
# bench_package.py  One part's bench package against another's
# ===========================================================================
"""Usage: bench_package.py REFERENCE PACKAGE

Exit 0 when PACKAGE differs from REFERENCE only on line 2, the banner's
name and description, and on the line that sets CONFIG_UPPER, and there
only in its value. Exit 1 names the first ten other lines that differ.
Exit 2 on a missing file or a package that cannot be parsed."""

import re
import sys

BANNER_LINE  = 2
FAULTS_SHOWN = 10
BANNER       = re.compile(rb'// \S+\.sv  \S[^\r\n]*\n')
SETTING      = re.compile(rb'\bCONFIG_UPPER\s*=(?!=)')
CONFIG_LINE  = re.compile(rb"(\s*localparam\s+logic\s*\[25:0\]\s*CONFIG_UPPER\s*=\s*)"
                          rb"(\d+|\d*'[dDhHbBoO][0-9a-fA-F_]+)"
                          rb"(;[^\r\n]*\n)")


class Unparsable(Exception):
    pass


def read_lines(path):
    try:
        with open(path, 'rb') as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        raise Unparsable('%s: %s' % (path, error.strerror))
    if len(lines) < BANNER_LINE:
        raise Unparsable('%s: %d lines, no banner' % (path, len(lines)))
    if not lines[-1].endswith(b'\n'):
        raise Unparsable('%s: no newline at the end' % path)
    return lines


# line number, head, value and tail of the one line that sets CONFIG_UPPER
def config_line(path, lines):
    settings = [number for number, line in enumerate(lines, 1) if SETTING.search(line)]
    if len(settings) != 1:
        raise Unparsable('%s: CONFIG_UPPER is set on %d lines, not one' % (path, len(settings)))
    number = settings[0]
    match = CONFIG_LINE.fullmatch(lines[number - 1])
    if not match:
        raise Unparsable('%s: line %d sets CONFIG_UPPER in an unknown form' % (path, number))
    return (number,) + match.groups()


def text(line):
    return line.rstrip(b'\r\n').decode('ascii', 'backslashreplace')


def compare(reference_path, package_path):
    reference = read_lines(reference_path)
    package = read_lines(package_path)
    reference_config = config_line(reference_path, reference)
    package_config = config_line(package_path, package)
    config_number = reference_config[0]

    faults = []
    if len(package) != len(reference):
        faults.append('%d lines against %d' % (len(package), len(reference)))
    if package_config[0] != config_number:
        faults.append('line %d: CONFIG_UPPER set here, on line %d of the reference' % (package_config[0], config_number))

    for number, (old, new) in enumerate(zip(reference, package), 1):
        if number == BANNER_LINE:
            for path, line in ((reference_path, old), (package_path, new)):
                if not BANNER.fullmatch(line):
                    faults.append('line %d: not a banner line in %s: %s' % (number, path, text(line)))
        elif number == config_number and package_config[0] == config_number:
            if package_config[1] != reference_config[1] or package_config[3] != reference_config[3]:
                faults.append('line %d: differs beyond the CONFIG_UPPER value: %s' % (number, text(new)))
        elif new != old:
            faults.append('line %d: %s  (reference: %s)' % (number, text(new), text(old)))

    for fault in faults[:FAULTS_SHOWN]:
        print(fault)
    if len(faults) > FAULTS_SHOWN:
        print('and %d more lines' % (len(faults) - FAULTS_SHOWN))
    values = '%s against %s' % (reference_config[2].decode(), package_config[2].decode())
    if faults:
        print('bench package: %s differs from %s beyond line %d and CONFIG_UPPER (line %d, %s)'
              % (package_path, reference_path, BANNER_LINE, config_number, values))
        return 1
    print('bench package: %s equals %s but for line %d and CONFIG_UPPER (line %d, %s)'
          % (package_path, reference_path, BANNER_LINE, config_number, values))
    return 0


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    try:
        return compare(*arguments)
    except Unparsable as error:
        print('bench package: cannot check, %s' % error)
        return 2


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
