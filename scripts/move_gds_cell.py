"""Copy of a GDS with one logic cell of the top cell moved along its row, for the mask list's self-test."""
import argparse
import re
import sys

import klayout.db as db

STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
PHYSICAL_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
NAME_PROPERTY = 1


def find_instance(top, name):
    for instance in top.each_inst():
        if instance.property(NAME_PROPERTY) == name:
            return instance
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('out')
    parser.add_argument('--top', required=True)
    parser.add_argument('--sites', type=int, required=True)
    parser.add_argument('--site-width', type=float, required=True, help='um')
    parser.add_argument('--record', required=True, help='file that receives the moved instance and its places')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'move_gds_cell: no cell {args.top} in {args.source}')

    # The first logic cell by instance name, so that every run moves the same one
    chosen = None
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        master = instance.cell.name
        if name is None or not STANDARD_CELL.search(master) or PHYSICAL_CELL.match(master):
            continue
        if chosen is None or str(name) < chosen[0]:
            chosen = (str(name), master)
    if chosen is None:
        sys.exit(f'move_gds_cell: no named logic cell in {args.top}')
    name, master = chosen

    shift = int(round(args.sites * args.site_width / layout.dbu))
    if shift <= 0:
        sys.exit(f'move_gds_cell: a shift of {args.sites} sites of {args.site_width} um is no move')
    instance = find_instance(top, name)
    before = instance.trans.disp
    instance.transform(db.Trans(shift, 0))
    layout.write(args.out)

    # The copy is read back, so that a move lost on writing fails here.
    copy = db.Layout()
    copy.read(args.out)
    moved = find_instance(copy.cell(args.top), name)
    if moved is None:
        sys.exit(f'move_gds_cell: {name} is missing from {args.out}')
    after = moved.trans.disp
    if after != before + db.Vector(shift, 0) or moved.cell.name != master:
        sys.exit(f'move_gds_cell: {name} is at {after} in {args.out}, not moved from {before} by {shift}')

    with open(args.record, 'w') as handle:
        handle.write(f'{name} {master} {before.x * layout.dbu:.4f} {before.y * layout.dbu:.4f} '
                     f'{after.x * layout.dbu:.4f} {after.y * layout.dbu:.4f}\n')
    print(f'move_gds_cell: {name} ({master}) moved by {args.sites} sites, '
          f'{shift * layout.dbu:.3f} um, in {args.out}')


if __name__ == '__main__':
    main()
