#!/usr/bin/env python3
# ===========================================================================
# proxy_d0.py  C0 netlist with D0's line buffers, for floorplan trials
# ===========================================================================
"""Usage: proxy_d0.py C0_NETLIST OUT_NETLIST

Writes C0's synthesized netlist with every line buffer on D0's 512x64
SRAM. The extra address bit of each is left open, and its BIST address
bit is tied as the others are."""

import re
import sys

C0_MASTER = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
D0_MASTER = 'RM_IHPSG13_1P_512x64_c2_bm_bist'
LINE_BUFFERS = 8


def widen(body, port, msb):
    found = re.search(r'\.%s\(\{ ([^}]*)\}\)' % port, body)
    bits = [bit.strip() for bit in found.group(1).split(',')] if found else []
    if len(bits) != 8:
        sys.exit('proxy_d0: %s of a line buffer has %d bits, expected 8' % (port, len(bits)))
    return body[:found.start()] + '.%s({ %s, %s })' % (port, msb, ', '.join(bits)) + body[found.end():]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    pattern = re.compile(r'^  %s (\S+)  \((.*?)\n  \);' % C0_MASTER, re.S | re.M)
    open_bits = []

    def replace(found):
        name, body = found.group(1), found.group(2)
        open_bit = 'proxy_open_address_%d' % len(open_bits)
        open_bits.append(open_bit)
        tie = re.search(r'\.A_BIST_ADDR\(\{ ([^,}]*)', body).group(1).strip()
        body = widen(body, 'A_ADDR', open_bit)
        body = widen(body, 'A_BIST_ADDR', tie)
        return '  %s %s  (%s\n  );' % (D0_MASTER, name, body)

    text, count = pattern.subn(replace, text)
    if count != LINE_BUFFERS:
        sys.exit('proxy_d0: %d line buffers found, expected %d' % (count, LINE_BUFFERS))
    declarations = ''.join('  wire %s;\n' % bit for bit in open_bits)
    text, count = re.subn(r'^(module pfe\b[^;]*;\n)', lambda found: found.group(1) + declarations, text,
                          count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit('proxy_d0: no module pfe')
    with open(sys.argv[2], 'w') as out:
        out.write(text)
    print('proxy_d0: %d line buffers on %s, address bit 8 open' % (len(open_bits), D0_MASTER))


if __name__ == '__main__':
    main()
