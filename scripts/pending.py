#!/usr/bin/env python3
"""Set or clear one row of tb/pending from the log of an own check."""

import argparse
import fcntl
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('key', help='row key, with no colon')
    parser.add_argument('log', nargs='?', help='log of the failed check; without it the row is removed')
    parser.add_argument('--note', default='', help='added after the misses, such as the netlist and commit')
    parser.add_argument('--file', default='tb/pending')
    args = parser.parse_args()
    if ':' in args.key:
        parser.error('own rows take keys without a colon')

    # Both revisions' checks may finish together, so the file is locked and
    # rewritten in place.
    with open(args.file, 'a+') as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        handle.seek(0)
        rows = [row for row in handle.read().splitlines() if row.split(None, 1)[:1] != [args.key]]

        if args.log:
            with open(args.log) as log:
                lines = [line.strip() for line in log if line.strip()]
            misses = [line[5:] for line in lines if line.startswith('FAIL ')]
            if not misses:
                misses = [f'did not run to a verdict: {lines[-1] if lines else "empty log"}']
            text = '; '.join(misses[:4]) + (f'; {len(misses) - 4} more' if len(misses) > 4 else '')
            if args.note:
                text += f' ({args.note})'
            rows.append(f'{args.key:<28s}{text}')

        handle.seek(0)
        handle.truncate()
        handle.write(''.join(row + '\n' for row in rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
