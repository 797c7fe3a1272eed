#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist."""

import argparse
import collections
import fnmatch
import re
import sys

from verilog_netlist import Netlist

CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)(_|$)')
SPARE = 'spare_*'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--limit', type=float, default=0.35, help='largest SLVT share')
    parser.add_argument('--macros', default='fakeram_256x128', help='regular expression of macro cells')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    by_vt = collections.Counter()
    spares = collections.Counter()
    skipped = collections.Counter()
    unknown = collections.Counter()
    for name, cell in netlist.cells():
        match = CELL.match(cell)
        if re.fullmatch(args.macros, cell):
            skipped['macro'] += 1
        elif match and PHYSICAL_ONLY.match(match.group(1)):
            skipped['fill, tap or decap'] += 1
        elif match:
            by_vt[match.group(2)] += 1
            spares[match.group(2)] += fnmatch.fnmatchcase(name, SPARE)
        else:
            unknown[cell] += 1

    passed = failed = 0
    total = sum(by_vt.values())
    print(f'netlist {args.netlist}: {len(netlist.instances)} instances')
    for kind, count in sorted(skipped.items()):
        print(f'  left out: {count} {kind}')
    for vt in ('R', 'L', 'SL', 'SRAM'):
        if by_vt[vt]:
            print(f'  {vt:4s} {by_vt[vt]:7d} {100.0 * by_vt[vt] / total:6.2f}%')
    print(f'  spare cells ({SPARE}): {sum(spares.values())}, counted with the rest'
          + ''.join(f', {vt} {count}' for vt, count in spares.items() if count))

    if netlist.unparsed or unknown:
        failed += 1
        for cell, count in sorted(unknown.items()):
            print(f'  unknown cell {cell} ({count})')
        for text in netlist.unparsed[:10]:
            print(f'  unparsed: {text}')
        print(f'FAIL cells read: {len(unknown)} unknown cell names, {len(netlist.unparsed)} unparsed statements')
    else:
        passed += 1
        print(f'pass cells read: {total} standard cells, every one of a known threshold voltage')

    if total == 0:
        failed += 1
        print('FAIL SLVT share: no standard cells')
    else:
        share = by_vt['SL'] / total
        verdict = 'pass' if share <= args.limit else 'FAIL'
        passed += verdict == 'pass'
        failed += verdict == 'FAIL'
        print(f'{verdict} SLVT share: {100.0 * share:.2f}% ({by_vt["SL"]} of {total}), limit {100.0 * args.limit:.2f}%')

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
