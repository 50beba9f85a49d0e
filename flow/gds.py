import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--abstract", action="append", default=[],
                        help="cells that have no layout of their own and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LEF
    # The technology's own LEF list is replaced, since its paths are relative
    # to the flow's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)

    # CELL LAYOUTS
    # Each GDS is read into the same layout, which fills the empty cells
    # that the DEF left for its instances.
    for gds in args.gds:
        layout.read(gds)

    # CHECKS
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not any(cell.name.startswith(name) for name in args.abstract):
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    # OUTPUT
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.out)
    print(f"gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
