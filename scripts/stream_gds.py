#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology file gives the layer map, the pin and label datatypes and the unit;
    # its LEF paths are relative to where it was written, so the LEFs are given here
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)

    # every placed cell must come with its drawn layout, not an empty stand-in
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {len(tops)} top cells")
    empty = sorted({layout.cell(index).name for index in tops[0].called_cells()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
    if empty:
        sys.exit(f"stream: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

    layout.write(args.out)
    print(f"stream: {args.out}, top cell {tops[0].name}, {len(list(tops[0].each_inst()))} instances, unit {layout.dbu} um")


if __name__ == "__main__":
    main()
