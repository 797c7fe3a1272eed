"""Stream a routed DEF to GDS and fill in the cells' layouts from the platform's GDS files."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[],
                        help="cell that has no layout and stays empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are
    # named here in full, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    for gds in args.gds:
        layout.read(gds)

    # Every cell that the design uses must now have a layout.
    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name in args.blackbox:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            missing.append(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.delete_cell_rec(cell.cell_index())
    for name in args.blackbox:
        cell = layout.cell(name)
        if cell is not None and cell.is_ghost_cell():
            cell.ghost_cell = False

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    shapes = sum(1 for _ in top.begin_shapes_rec(layout.layer(20, 0))) if layout.find_layer(20, 0) is not None else 0
    print(f"merge_gds: {args.out}: {len(used)} cells used, {len(args.blackbox)} black boxes, "
          f"{shapes} M2 shapes under {args.top}")


if __name__ == "__main__":
    main()
