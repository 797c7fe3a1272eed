#!/usr/bin/env python3
"""Slacks into the snapshot, copy and new registers of ECO 1, before and after.

Reads the endpoint slacks that sign-off wrote for each mode and corner
(timing/MODE/CORNER/sta.tsv in a run's folder) for the released final and the
final with ECO 1, and the flow's slacks on the ECO layout
(flow/eco1_endpoints.tcl). Prints, in ps:
- the worst setup and hold path into the released bits of the held and copied
  snapshot words, before and after, with its startpoint;
- the flow's and sign-off's hold on each group of new endpoints side by side.
Exits 1 if a file or a group is missing.
"""

import argparse
import pathlib
import re
import sys

GROUPS = [
    ('held, released bits 0-128', r'^u_cdc\.snap_held\[(\d+)\]', lambda bit: bit <= 128),
    ('held, new bits 129-160', r'^u_cdc\.snap_held\[(\d+)\]', lambda bit: bit > 128),
    ('copy, released bits 0-128', r'^u_cdc\.snap_copy\[(\d+)\]', lambda bit: bit <= 128),
    ('copy, new bits 129-160', r'^u_cdc\.snap_copy\[(\d+)\]', lambda bit: bit > 128),
    ('fill stall count', r'^u_cdc\.fill_stall_count\[(\d+)\]', None),
    ('fill stall event', r'^u_cdc\.fill_stall_event()', None),
    ('fill stall gate enable', r'^u_cdc\.u_fill_stall_gate\.u_icg/ENA()', None),
    ('data phase index bit 3', r'^u_ahb_regs\.data_phase_index\[(3)\]', None),
]
RELEASED = GROUPS[0:1] + GROUPS[2:3]
NEW = GROUPS[1:2] + GROUPS[3:]
# The copy flops take the held word across the clocks, which the constraints
# bound by a maximum delay with hold false, so sign-off times no hold into them.
NO_HOLD = {'copy, released bits 0-128', 'copy, new bits 129-160'}


def group_of(endpoint, groups):
    name = endpoint.replace('\\', '')
    for label, pattern, test in groups:
        match = re.match(pattern, name)
        if match and (test is None or test(int(match.group(1)))):
            return label
    return None


def signoff_slacks(folder):
    """{(mode, corner, kind): [(slack_ps, endpoint, startpoint)]} over D and ENA pins."""
    found = {}
    root = pathlib.Path(folder) / 'timing'
    files = sorted(root.glob('*/*/sta.tsv'))
    if not files:
        sys.exit(f'no sta.tsv under {root}')
    for path in files:
        mode, corner = path.parent.parent.name, path.parent.name
        with open(path) as handle:
            for line in handle:
                if not line.startswith('slack\t'):
                    continue
                words = line.rstrip('\n').split('\t')
                if len(words) < 7 or words[2] not in ('setup', 'hold'):
                    continue
                if not re.search(r'/(D|ENA)$', words[5]):
                    continue
                found.setdefault((mode, corner, words[2]), []).append((float(words[4]) * 1000, words[5], words[6]))
    return found


def worst(entries, groups, label):
    chosen = [entry for entry in entries if group_of(entry[1], groups) == label]
    return min(chosen) if chosen else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help="sign-off folder of the released final")
    parser.add_argument('--after', required=True, help="sign-off folder of the final with ECO 1")
    parser.add_argument('--flow', required=True, help='flow slacks of the ECO layout (eco1_endpoints.txt)')
    args = parser.parse_args()
    before = signoff_slacks(args.before)
    after = signoff_slacks(args.after)
    problems = 0

    print('Worst paths into the released snapshot and copy bits, sign-off, ps')
    for label, _, _ in RELEASED:
        for key in sorted(after):
            mode, corner, kind = key
            old = worst(before.get(key, []), GROUPS, label)
            new = worst(after[key], GROUPS, label)
            if old is None and new is None and kind == 'hold' and label in NO_HOLD:
                print(f'  {label:28s} {mode:5s} {corner} {kind:5s} no hold check (between the clocks only a maximum delay is timed)')
                continue
            if old is None or new is None:
                print(f'FAIL {label} {mode} {corner} {kind}: no endpoint found')
                problems += 1
                continue
            print(f'  {label:28s} {mode:5s} {corner} {kind:5s} before {old[0]:8.1f} from {old[2]}')
            print(f'  {"":28s} {"":5s} {"":2s} {"":5s} after  {new[0]:8.1f} from {new[2]}')

    flow = {}
    with open(args.flow) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            endpoint, setup, hold = line.split()
            flow[endpoint.replace('\\', '')] = (float(setup), float(hold))
    print()
    print("New endpoints: the flow's hold (both corners) and sign-off's (worst of its corners), ps")
    for label, _, _ in NEW:
        flow_holds = [hold for endpoint, (_, hold) in flow.items() if group_of(endpoint, NEW) == label]
        signoff_holds = {}
        for (mode, corner, kind), entries in after.items():
            if kind != 'hold':
                continue
            entry = worst(entries, NEW, label)
            if entry is not None:
                signoff_holds[(mode, corner)] = entry[0]
        if flow_holds and not signoff_holds and label in NO_HOLD:
            print(f'  {label:28s} {len(flow_holds):3d} ends, flow {min(flow_holds):7.1f}; sign-off: no hold check '
                  '(between the clocks only a maximum delay is timed)')
            continue
        if not flow_holds or not signoff_holds:
            print(f'FAIL {label}: no endpoint in the flow or in sign-off')
            problems += 1
            continue
        parts = ', '.join(f'{mode} {corner} {value:.1f}' for (mode, corner), value in sorted(signoff_holds.items()))
        print(f'  {label:28s} {len(flow_holds):3d} ends, flow {min(flow_holds):7.1f}; sign-off {parts}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
