"""Routed DEF to GDS with the cells' own layouts: merge_gds.py DEF OUT LYT "LEFS" "GDS FILES" [EMPTY_CELL_REGEX]"""
import os
import re
import sys

import klayout.db as db


def main():
    def_file, out_file, lyt_file = sys.argv[1:4]
    lef_files = [os.path.abspath(path) for path in sys.argv[4].split()]
    gds_files = [os.path.abspath(path) for path in sys.argv[5].split()]
    allowed_empty = re.compile(sys.argv[6]) if len(sys.argv) > 6 and sys.argv[6] else None

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would lose its
    # vias with only a warning. Every LEF is given here by its absolute path instead.
    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

    # The DEF gives each master as an outline cell; the cells' GDS fills them by name
    masters = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_files:
        print(f"merging {path}")
        layout.read(path)

    # Every master needs a layout, unless it is a macro without one
    missing = []
    for cell in layout.each_cell():
        if cell.name in masters and cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed_empty and allowed_empty.fullmatch(cell.name):
                print(f"no layout for {cell.name}, kept as an empty cell")
            else:
                missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Only the design's tree goes out, without the GDS files' other cells
    if len([cell for cell in layout.top_cells()]) > 1:
        out = db.Layout()
        out.dbu = layout.dbu
        out_top = out.create_cell(top.name)
        out_top.copy_tree(top)
        layout = out
    # GDS without the dates of its library and structures, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(out_file)
    save.gds2_write_timestamps = False
    layout.write(out_file, save)
    print(f"wrote {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
