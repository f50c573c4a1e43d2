import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell and macro GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", dest="map_file", required=True, help="DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # READER SETTINGS
    # The technology's LEF list and map file would count from the DEF's folder, and a
    # LEF that is not found only costs the vias with a warning, so every path is given
    # in full here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds

    # READ
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every master that the DEF places must come from a layout, not an empty LEF stand-in.
    # Cells further down belong to the kit's layouts, and the SRAM's hold a few empty ones.
    faults = 0
    used = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        used.add(cell.name)
        if cell.is_empty():
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"gds: dropping unused cell {cell.name}")
    if faults:
        sys.exit(f"gds: {faults} cells without layout")

    # WRITE
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.output)

    vias = sum(1 for name in used if name.startswith(config.via_cellname_prefix))
    print(f"gds: {args.output}, top {args.top}, {len(used)} masters placed, {vias} of them vias")


if __name__ == "__main__":
    main()
