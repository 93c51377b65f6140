import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("map_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--time-stamps", action="store_true", help="write the header's times, for the rebuild check's failing case")
    args = parser.parse_args()

    # DEF with every macro as an empty cell of its FOREIGN name
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts merge into the empty cells by name. Some SRAM leaf cells are empty in the kit's own
    # layout, so only the cells that the DEF places are checked.
    placed = [layout.cell(index).name for index in top.called_cells()]
    for cells in args.cells:
        layout.read(cells)

    used = top.called_cells()
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        print("gds: cells without a layout: " + " ".join(empty[:20]), file=sys.stderr)
        return 1

    # Top cell and its hierarchy only; the cell libraries' unused cells stay out
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # No writing time in the library header, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = args.time_stamps
    layout.write(args.gds_file, options)

    pins = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in (2, 25) and not top.begin_shapes_rec(index).at_end():
            pins.add("%d/%d" % (info.layer, info.datatype))
    print("gds: %s, top %s, %d cells placed, %d in all, pin and label layers %s"
          % (args.gds_file, top.name, len(placed), len(used) + 1, sorted(pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
