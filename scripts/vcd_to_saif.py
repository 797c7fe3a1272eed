#!/usr/bin/env python3
"""SAIF of every cell pin of a flat netlist, from a VCD of its nets."""

import argparse
import re
import sys

from verilog_netlist import Netlist


# The reader looks instances up by their names as the timer spells them, with
# only the bus brackets escaped.
def escape(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def read_vcd(path, scope, start, end):
    """Return {net: [T0, T1, TX, TC]} over the window from start to end."""
    by_id = {}
    stack = []
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$timescale':
                while '$end' not in words:
                    words += handle.readline().split()
                match = re.match(r'(1|10|100)\s*(fs|ps|ns|us)$', ' '.join(words[1:words.index('$end')]))
                if not match:
                    raise ValueError(f'{path}: cannot read the time scale')
                scale = int(match.group(1)) * {'fs': 0.001, 'ps': 1, 'ns': 1000, 'us': 1000000}[match.group(2)]
            elif words[0] == '$scope':
                stack.append(words[2])
            elif words[0] == '$upscope':
                stack.pop()
            elif words[0] == '$var':
                if '.'.join(stack) != scope:
                    continue
                width = int(words[2])
                ident = words[3]
                name = words[4][1:] if words[4].startswith('\\') else words[4]
                if width == 1:
                    bits = [name]
                else:
                    match = re.match(r'\[(\d+):(\d+)\]', words[5])
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    bits = [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
                by_id.setdefault(ident, []).append(bits)
            elif words[0] == '$enddefinitions':
                break
        if scale is None:
            raise ValueError(f'{path}: no time scale')

        names = sorted({bit for groups in by_id.values() for bits in groups for bit in bits})
        index = {name: position for position, name in enumerate(names)}
        slots = {ident: [[index[bit] for bit in bits] for bits in groups] for ident, groups in by_id.items()}
        value = ['x'] * len(names)
        since = [None] * len(names)
        totals = [[0, 0, 0, 0] for _ in names]
        time = None

        def change(position, new, now):
            old = value[position]
            if since[position] is not None:
                span = min(now, end) - max(since[position], start)
                if span > 0:
                    totals[position][0 if old == '0' else 1 if old == '1' else 2] += span
            if old != new and old in '01' and new in '01' and start < now <= end:
                totals[position][3] += 1
            value[position] = new
            since[position] = now

        for line in handle:
            head = line[0] if line else ''
            if head == '#':
                time = round(int(line[1:]) * scale)
                if time > end:
                    break
            elif head in '01xzXZ':
                ident = line[1:].strip()
                for group in slots.get(ident, ()):
                    change(group[0], line[0].lower(), time)
            elif head in 'bB':
                bits, ident = line[1:].split()
                for group in slots.get(ident, ()):
                    padded = bits.lower().rjust(len(group), bits[0].lower() if bits[0] in 'xXzZ' else '0')
                    for position, bit in zip(group, padded[-len(group):]):
                        if value[position] != bit or since[position] is None:
                            change(position, bit, time)
        if time is None or time < end:
            raise ValueError(f'{path}: ends at {time} ps, before the window ends at {end} ps')
        for position in range(len(names)):
            change(position, value[position], end)
    return {name: totals[position] for name, position in index.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('vcd')
    parser.add_argument('netlist')
    parser.add_argument('saif')
    parser.add_argument('--scope', default='tbs_tb.dut')
    parser.add_argument('--from-ns', type=float, required=True)
    parser.add_argument('--to-ns', type=float, required=True)
    args = parser.parse_args()

    start, end = round(args.from_ns * 1000), round(args.to_ns * 1000)
    if end <= start:
        print(f'empty window from {start} ps to {end} ps')
        return 1
    try:
        activity = read_vcd(args.vcd, args.scope, start, end)
    except ValueError as error:
        print(error)
        return 1
    if not activity:
        print(f'{args.vcd}: no nets in scope {args.scope}')
        return 1
    netlist = Netlist(args.netlist)
    missing = set()
    written = 0
    with open(args.saif, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f'(TIMESCALE 1 ps)\n(DURATION {end - start})\n')
        top, instance = args.scope.split('.')
        out.write(f'(INSTANCE {top}\n(INSTANCE {instance}\n(NET\n')
        for name in netlist.ports:
            if name in activity:
                t0, t1, tx, tc = activity[name]
                out.write(f'({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG 0))\n')
        out.write(')\n')
        for name, (cell, pins) in netlist.instances.items():
            lines = []
            for pin, net in pins.items():
                while net in netlist.assigns:
                    net = netlist.assigns[net]
                if net not in activity:
                    if net and not re.match(r"^\d+'[bh]", net) and not net.startswith('{'):
                        missing.add(net)
                    continue
                t0, t1, tx, tc = activity[net]
                lines.append(f'({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}) (IG 0))\n')
            if lines:
                out.write(f'(INSTANCE {escape(name)}\n(NET\n{"".join(lines)}))\n')
                written += len(lines)
        out.write('))\n)\n')
    print(f'{args.saif}: {written} pins over {end - start} ps from {start} ps, '
          f'{len(activity)} nets in the VCD, {len(missing)} connected nets without activity')
    return 0


if __name__ == '__main__':
    sys.exit(main())
