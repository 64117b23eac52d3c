#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--black-box", action="append", default=[],
                        help="masters that the kit ships without a layout, left as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology file gives the layer map, the pin and label datatypes and the unit;
    # its LEF paths are relative to where it was written, so the LEFs are given here
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)

    # a merged block brings its own copies of the kit's cells, which the reader renames
    # with a suffix: its instances go back to the one cell of that name
    for cell in list(layout.each_cell()):
        name, _, suffix = cell.name.rpartition("$")
        original = layout.cell(name) if name and suffix.isdigit() else None
        if original is None:
            continue
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {len(tops)} top cells")
    empty = sorted({layout.cell(index).name for index in tops[0].called_cells()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
                    and not any(fnmatch.fnmatchcase(layout.cell(index).name, box) for box in args.black_box)})
    if empty:
        sys.exit(f"stream: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

    # no timestamps, so that the same DEF always streams to the same bytes and a
    # GDS streamed again still matches the one that sign-off read
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream: {args.out}, top cell {tops[0].name}, {len(list(tops[0].each_inst()))} instances, unit {layout.dbu} um")


if __name__ == "__main__":
    main()
