#!/usr/bin/env python3
"""Port slacks of the read-back top against those of the routed block, at one corner."""

import argparse
import collections
import math
import re
import sys


def read_slacks(path):
    """{port: (direction, setup, hold)}, with None where nothing is timed."""
    slacks = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ('input', 'output', 'clock'):
            raise SystemExit(f'{path}:{number}: unparsed line: {line.rstrip()}')
        values = []
        for text in fields[2:]:
            value = None if text == 'INF' else float(text)
            if value is not None and not math.isfinite(value):
                raise SystemExit(f'{path}:{number}: unparsed slack: {text}')
            values.append(value)
        slacks[fields[0]] = (fields[1], values[0], values[1])
    if not slacks:
        raise SystemExit(f'{path}: no ports')
    return slacks


def read_check_setup(path, instance):
    """Pins that check_setup calls unconstrained endpoints, and any other complaint."""
    endpoints = []
    other = []
    heading = None
    for line in open(path):
        text = line.rstrip()
        if not text:
            continue
        if re.match(r'Warning: There (is|are) \d+ unconstrained endpoints?\.', text):
            heading = 'endpoints'
        elif text.startswith('  ') and heading == 'endpoints':
            pin = text.strip()
            endpoints.append(pin[len(instance) + 1:] if pin.startswith(instance + '/') else pin)
        else:
            heading = None
            other.append(text)
    return endpoints, other


def group_of(port, direction):
    """Interface of a port: its name up to the first underscore, and its direction."""
    return f'{port.split("_")[0]}_* {direction}'


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def text_of(value):
    return '-' if value is None else f'{value:.1f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('--block', required=True, help='port slacks of the routed block')
    parser.add_argument('--block-no-crpr', required=True, help='the same without clock reconvergence credit')
    parser.add_argument('--top', required=True, help='port slacks of the read-back top')
    parser.add_argument('--check-setup', required=True, help="the top's check_setup report")
    parser.add_argument('--instance', default='u_block')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference, ps')
    parser.add_argument('--bounded', nargs='*', default=[],
                        help='ports that the block bounds with set_max_delay from the port')
    args = parser.parse_args()

    block = read_slacks(args.block)
    credit_free = read_slacks(args.block_no_crpr)
    top = read_slacks(args.top)
    endpoints, other = read_check_setup(args.check_setup, args.instance)
    failures = []

    if set(block) != set(credit_free):
        failures.append('the two block runs list different ports')
    for port in sorted(set(block) ^ set(top)):
        failures.append(f'{port}: only in the {"block" if port in block else "top"}')
    for port in sorted(set(args.bounded) - set(block)):
        failures.append(f'{port}: named as bounded, but no such port')

    # Unconstrained ends of the top
    # The view turns a reset into a setup check, and the functional SDC gives a
    # reset a bound and no input delay, so its pin is an unconstrained end here.
    for pin in endpoints:
        if pin not in args.bounded:
            failures.append(f'{pin}: unconstrained end at the top')
    for text in other:
        failures.append(f'check_setup: {text}')

    groups = collections.defaultdict(list)
    untimed = collections.defaultdict(list)
    largest = {'setup': 0.0, 'hold': 0.0}
    compared = set()
    for port in sorted(set(block) & set(top)):
        direction, _, _ = block[port]
        if top[port][0] != direction:
            failures.append(f'{port}: {direction} in the block, {top[port][0]} at the top')
            continue
        if direction == 'clock':
            continue
        groups[group_of(port, direction)].append(port)
        for index, check in ((1, 'setup'), (2, 'hold')):
            ours, theirs = credit_free[port][index], top[port][index]
            if ours is None and theirs is None:
                untimed[check].append(port)
            elif ours is None:
                failures.append(f'{port}: {check} timed at the top ({theirs:.1f} ps), not in the block')
            elif theirs is None:
                failures.append(f'{port}: {check} not timed at the top (block {ours:.1f} ps)')
            elif check == 'setup' and port in args.bounded:
                continue
            else:
                difference = theirs - ours
                compared.add(port)
                largest[check] = max(largest[check], abs(difference))
                if abs(difference) > args.tolerance:
                    failures.append(f'{port}: {check} {theirs:.1f} ps at the top, {ours:.1f} ps in the block '
                                    f'({difference:+.1f} ps)')

    print(f'Port slacks at {args.corner}, ps: block as signed off, block without clock reconvergence '
          f'credit, top, and the largest difference of top and credit-free block')
    print(f'{"ports":18s} {"count":>5s}  {"setup":>7s} {"free":>7s} {"top":>7s} {"diff":>5s}  '
          f'{"hold":>7s} {"free":>7s} {"top":>7s} {"diff":>5s}')
    for name in sorted(groups):
        ports = groups[name]
        row = f'{name:18s} {len(ports):5d}'
        for index in (1, 2):
            differences = [abs(top[port][index] - credit_free[port][index]) for port in ports
                           if top[port][index] is not None and credit_free[port][index] is not None
                           and not (index == 1 and port in args.bounded)]
            row += '  ' + ' '.join([f'{text_of(worst(block[port][index] for port in ports)):>7s}',
                                    f'{text_of(worst(credit_free[port][index] for port in ports)):>7s}',
                                    f'{text_of(worst(top[port][index] for port in ports)):>7s}',
                                    f'{text_of(max(differences) if differences else None):>5s}'])
        print(row)

    for port in args.bounded:
        if port in block and port in top:
            print(f'not compared: {port} setup, block {text_of(block[port][1])} ps against its set_max_delay, '
                  f'top {text_of(top[port][1])} ps against the view\'s setup arc')
    for check in ('setup', 'hold'):
        if untimed[check]:
            names = sorted({re.sub(r'\[\d+\]$', '[*]', port) for port in untimed[check]})
            print(f'untimed in both: {check} at {len(untimed[check])} ports ({", ".join(names)})')
    for pin in endpoints:
        if pin in args.bounded:
            print(f'unconstrained end at the top, bounded in the block: {pin}')

    print(f'largest difference: setup {largest["setup"]:.2f} ps, hold {largest["hold"]:.2f} ps, '
          f'tolerance {args.tolerance:g} ps')
    for text in failures[:40]:
        print(f'FAIL {text}')
    if len(failures) > 40:
        print(f'FAIL ... and {len(failures) - 40} more')
    if failures:
        print(f'FAIL readback {args.corner}: {len(failures)} findings')
        return 1
    print(f'pass readback {args.corner}: {len(compared)} ports within {args.tolerance:g} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
