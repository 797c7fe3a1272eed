#!/usr/bin/env python3
"""Chain lengths from the stitching report, held against the netlist's scan flops."""

import argparse
import fnmatch
import re
import sys

from verilog_netlist import Netlist

SCAN_FLOP = re.compile(r'^SDF\w*_ASAP7_75t_\w+$')
SPARE = 'spare_*'


def read_report(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            words = line.split()
            if words[0] == 'chain':
                chains.append({'index': int(words[1]), 'in': words[2], 'out': words[3], 'clock': words[4],
                               'length': int(words[5]), 'flops': []})
            elif chains and len(words) == 1:
                chains[-1]['flops'].append(words[0].replace('\\', ''))
            else:
                raise ValueError(f'{path}: cannot read "{line.strip()}"')
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('netlist')
    parser.add_argument('--chains', type=int, default=40)
    parser.add_argument('--lengths', required=True, help='file written with one length a line, by chain index')
    parser.add_argument('--swap-si', metavar='COPY', help='also write a copy of the netlist with the SI pins of '
                        'the tenth flops of chains 0 and 1 exchanged')
    parser.add_argument('--drop-flop', metavar='COPY', help='also write a copy of the report with the tenth flop '
                        'of chain 0 left out')
    args = parser.parse_args()

    chains = read_report(args.report)
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, cell in netlist.cells() if SCAN_FLOP.match(cell)}
    problems = []
    if [chain['index'] for chain in chains] != list(range(args.chains)):
        problems.append(f'report lists chains {[chain["index"] for chain in chains]}, expected 0 to {args.chains - 1}')
    listed = set()
    for chain in chains:
        if len(chain['flops']) != chain['length']:
            problems.append(f'chain {chain["index"]}: header length {chain["length"]}, {len(chain["flops"])} flops listed')
        if chain['in'] != f'scan_in[{chain["index"]}]' or chain['out'] != f'scan_out[{chain["index"]}]':
            problems.append(f'chain {chain["index"]}: ports {chain["in"]} and {chain["out"]}')
        for name in chain['flops']:
            if name in listed:
                problems.append(f'{name} listed twice')
            if name not in scan_flops:
                problems.append(f'{name} in chain {chain["index"]} is not a scan flop of the netlist')
            listed.add(name)
    # Spare flops
    # A spare flop outside the chains must be unused: D, SE and SI on a low
    # tie cell and QN open. Once a change takes it into use, it must be in a
    # chain like any other flop.
    spares = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE)}
    tied_low = {pins['L'] for cell, pins in netlist.instances.values() if cell.startswith('TIELO') and pins.get('L')}
    for name in sorted(spares - listed):
        pins = netlist.instances[name][1]
        used = [pin for pin in ('D', 'SE', 'SI') if pins.get(pin) not in tied_low] + (['QN'] if pins.get('QN') else [])
        if used:
            problems.append(f'spare flop {name} is in no chain but has {", ".join(used)} in use')
    for name in sorted(scan_flops - listed - spares):
        problems.append(f'scan flop {name} is in no chain')
    for problem in problems[:20]:
        print(f'FAIL scan report: {problem}')
    if problems:
        print(f'scan report: {len(problems)} problems')
        return 1
    unused = sorted(spares - listed)
    print(f'scan report: {len(chains)} chains, {len(listed)} flops, every scan flop of the netlist in one chain'
          + (f' but {len(unused)} unused spare flops' if unused else ''))
    print(f'spare flops ({SPARE}): {len(spares)}, {len(spares & listed)} in chains, {len(unused)} unused'
          + (f': {" ".join(unused)}' if unused else ''))

    with open(args.lengths, 'w') as out:
        for chain in chains:
            out.write(f'{chain["length"]}\n')

    if args.swap_si:
        first, second = chains[0]['flops'][9], chains[1]['flops'][9]
        nets = {name: netlist.instances[name][1]['SI'] for name in (first, second)}
        with open(args.netlist) as handle:
            text = handle.read()
        for name, other in ((first, second), (second, first)):
            escaped = '\\' + name + ' ' if not re.fullmatch(r'\w+', name) else name + ' '
            start = text.index(escaped)
            end = text.index(';', start)
            statement = text[start:end]
            changed = statement.replace(f'.SI({nets[name]})', f'.SI({nets[other]}@)')
            if changed == statement:
                print(f'cannot find the SI pin of {name}')
                return 1
            text = text[:start] + changed + text[end:]
        with open(args.swap_si, 'w') as out:
            out.write(text.replace('@)', ')'))
        print(f'copy {args.swap_si}: SI of {first} and {second} exchanged')

    if args.drop_flop:
        dropped = chains[0]['flops'][9]
        with open(args.report) as handle:
            lines = handle.read().splitlines(keepends=True)
        with open(args.drop_flop, 'w') as out:
            for line in lines:
                words = line.split()
                if words[:2] == ['chain', '0']:
                    words[5] = str(int(words[5]) - 1)
                    line = ' '.join(words) + '\n'
                elif len(words) == 1 and words[0].replace('\\', '') == dropped:
                    continue
                out.write(line)
        print(f'copy {args.drop_flop}: {dropped} left out of chain 0')
    return 0


if __name__ == '__main__':
    sys.exit(main())
