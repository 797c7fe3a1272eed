#!/usr/bin/env python3
"""Idle standard-cell power over the workload's, per corner, from the timer's power reports."""

import argparse
import os
import re
import sys

GROUP = re.compile(r'^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)')


def standard_cell_mw(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                groups[match.group(1)] = float(match.group(5)) * 1e3
    if 'Total' not in groups or 'Macro' not in groups:
        raise ValueError(f'{path}: no Total or Macro row')
    return groups['Total'] - groups['Macro'] - groups.get('Pad', 0.0), groups


def annotated_share(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f'{path}: no pin counts')
    return 1.0 - counts.get('unannotated', 0) / total, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report_dir')
    parser.add_argument('--corners', default='SS,TT')
    parser.add_argument('--limit', type=float, default=0.15, help='largest idle ratio')
    parser.add_argument('--annotated', type=float, default=0.95, help='smallest share of pins with activity')
    parser.add_argument('--bench', action='append', default=[], metavar='RUN=LOG',
                        help='log of a run that gave the activity; it must end in BENCH PASS')
    args = parser.parse_args()

    passed = failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f'{"pass" if ok else "FAIL"} {text}')

    for entry in args.bench:
        run, _, path = entry.partition('=')
        try:
            with open(path) as handle:
                verdicts = [line.strip() for line in handle if line.startswith('BENCH')]
        except OSError as error:
            verdicts = [str(error)]
        failures = [line for line in verdicts if line.startswith('BENCH FAIL')]
        last = verdicts[-1] if verdicts else 'no BENCH line'
        judge(last == 'BENCH PASS' and not failures,
              f'{run} run on the netlist: {failures[0] if failures else last}')

    for corner in args.corners.split(','):
        power = {}
        for run in ('workload', 'idle'):
            try:
                share, counts = annotated_share(os.path.join(args.report_dir, f'annotation_{run}_{corner}.rpt'))
                judge(share >= args.annotated,
                      f'activity {run} {corner}: {100.0 * share:.2f}% of pins annotated ({counts}), '
                      f'at least {100.0 * args.annotated:.0f}%')
                power[run], groups = standard_cell_mw(os.path.join(args.report_dir, f'power_{run}_{corner}.rpt'))
                print(f'  {run:8s} {corner}: standard cells {power[run]:.4f} mW (sequential {groups["Sequential"]:.4f}, '
                      f'combinational {groups["Combinational"]:.4f}, clock {groups["Clock"]:.4f}), '
                      f'macros {groups["Macro"]:.4f} mW left out')
            except (OSError, ValueError) as error:
                judge(False, f'power {run} {corner}: {error}')
        if len(power) != 2 or power['workload'] <= 0.0:
            judge(False, f'idle ratio {corner}: no figure')
            continue
        ratio = power['idle'] / power['workload']
        judge(ratio <= args.limit, f'idle ratio {corner}: {100.0 * ratio:.2f}% ({power["idle"]:.4f} mW idle, '
              f'{power["workload"]:.4f} mW workload), limit {100.0 * args.limit:.0f}%')

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
