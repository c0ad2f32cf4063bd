import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF
    # LEF files are named with their full paths, so vias and pins do not depend on the folder of the DEF. Pins go
    # to each metal's pin datatype and their names to its text datatype, as the map gives them.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_pins = True
    config.produce_labels = True
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those views are emptied, and the kit's layouts are read into the
    # same cells by name. Via cells of the DEF stay as they are.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in placed if not name.startswith("VIA_")}
    missing = sorted(masters - drawn)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(missing[:10])}")
    for name in masters:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    # Cells of the libraries that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells are empty: {', '.join(empty[:10])}")
    if [cell.name for cell in layout.top_cells()] != [args.top]:
        sys.exit(f"gds: top cells {[cell.name for cell in layout.top_cells()]}, expected only {args.top}")

    # No time stamps, so that the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(masters)} cell kinds, {top.bbox().width() * layout.dbu:.2f} x "
          f"{top.bbox().height() * layout.dbu:.2f} um")


if __name__ == "__main__":
    main()
