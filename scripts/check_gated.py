#!/usr/bin/env python3
"""Share of flops whose clock passes an integrated clock gate."""

import argparse
import collections
import fnmatch
import re
import sys

from verilog_netlist import Netlist

FLOP = re.compile(r'^(DFF\w*|SDF\w*|ASYNC_DFF\w*)_ASAP7_75t_\w+$')
GATE = re.compile(r'^ICG\w*_ASAP7_75t_\w+$')
REPEATER = re.compile(r'^(BUF\w*|INV\w*|HB\d\w*|CKINVDC\w*)_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'GCLK', 'Q', 'QN', 'H', 'L', 'CON', 'SN'}
SPARE = 'spare_*'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--limit', type=float, default=0.90, help='smallest gated share')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell, pins)

    # Clock source of a net: a gate's output, a port, or what stopped the trace
    def source(net):
        inverted = 0
        for _ in range(64):
            while net in netlist.assigns:
                net = netlist.assigns[net]
            if netlist.ports.get(net) == 'input':
                return 'port', net, inverted
            if net not in driver:
                return 'undriven', net, inverted
            name, cell, pins = driver[net]
            if GATE.match(cell):
                return 'gate', name, inverted
            if not REPEATER.match(cell) or 'A' not in pins:
                return 'logic', f'{name} ({cell})', inverted
            inverted ^= cell.startswith(('INV', 'CKINV'))
            net = pins['A']
        return 'loop', net, inverted

    flops_by_source = collections.Counter()
    kinds = collections.Counter()
    spare_kinds = collections.Counter()
    inverted_flops = 0
    for name, (cell, pins) in netlist.instances.items():
        if not FLOP.match(cell):
            continue
        spare = fnmatch.fnmatchcase(name, SPARE)
        if 'CLK' not in pins:
            kinds['undriven'] += 1
            spare_kinds['undriven'] += spare
            flops_by_source[('undriven', f'{name} has no clock pin')] += 1
            continue
        kind, where, inverted = source(pins['CLK'])
        kinds[kind] += 1
        spare_kinds[kind] += spare
        inverted_flops += inverted
        flops_by_source[(kind, where)] += 1

    gates_used = sum(1 for kind, _ in flops_by_source if kind == 'gate')
    gate_count = sum(1 for _, cell in netlist.cells() if GATE.match(cell))
    total = sum(kinds.values())
    print(f'netlist {args.netlist}: {total} flops, {gate_count} clock gates, {gates_used} of them clocking flops')
    for (kind, where), count in sorted(flops_by_source.items(), key=lambda item: (item[0][0] == 'gate', -item[1])):
        if kind != 'gate':
            print(f'  ungated: {count:6d} flops clocked from {kind} {where}')
    largest = sorted(((count, where) for (kind, where), count in flops_by_source.items() if kind == 'gate'),
                     reverse=True)[:5]
    for count, where in largest:
        print(f'  gated:   {count:6d} flops behind {where}')
    if inverted_flops:
        print(f'  {inverted_flops} flops see an inverted clock')
    spares = sum(spare_kinds.values())
    print(f'  spare flops ({SPARE}): {spares}, counted with the rest, {spare_kinds["gate"]} of them gated'
          + ''.join(f', {count} clocked from {kind}' for kind, count in sorted(spare_kinds.items())
                    if kind != 'gate' and count))

    passed = failed = 0
    traced = kinds['gate'] + kinds['port']
    if traced != total or netlist.unparsed:
        failed += 1
        print(f'FAIL clock traced: {total - traced} flops end on logic, an undriven net or a loop; '
              f'{len(netlist.unparsed)} unparsed statements')
    else:
        passed += 1
        print(f'pass clock traced: every flop clock reaches a clock gate or a clock port')

    if total == 0:
        failed += 1
        print('FAIL gated share: no flops')
    else:
        share = kinds['gate'] / total
        verdict = 'pass' if share >= args.limit else 'FAIL'
        passed += verdict == 'pass'
        failed += verdict == 'FAIL'
        print(f'{verdict} gated share: {100.0 * share:.2f}% ({kinds["gate"]} of {total}), limit {100.0 * args.limit:.2f}%')

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
