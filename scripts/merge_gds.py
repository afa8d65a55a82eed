#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout and merge in the layouts of the cells and SRAMs."""
import sys

import klayout.db as db


def main():
    def_file, gds_file, platform, macro = sys.argv[1:5]
    technology = db.Technology()
    technology.load(f"{platform}/sg13g2.lyt")
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Pin shapes go to the drawing datatype as well as the pin one, and
    # their names to the text datatype, as the kit's map file gives them.
    lefdef.map_file = f"{platform}/sg13g2.map"
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
                        f"{platform}/lef/{macro}.lef"]

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    design = top.name

    # The cells that the DEF reader made from the LEF views are emptied
    # and filled from the kit's GDS. Vias and the metal fill stay as the
    # DEF gives them.
    libraries = (f"{platform}/gds/sg13g2_stdcell.gds", f"{platform}/gds/{macro}.gds")
    masters = set()
    for gds in libraries:
        library = db.Layout()
        library.read(gds)
        masters |= {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for gds in libraries:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(layout.cell(design))

    used = {merged.cell(index).name for index in merged.cell(merged.top_cell().cell_index()).each_child_cell()}
    empty = sorted(name for name in used if merged.cell(merged.cell_by_name(name)).is_empty())
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without a layout, such as {empty[0]}")
    merged.write(gds_file)
    print(f"merge_gds: {design} written to {gds_file}, {len(used)} cell masters placed")


if __name__ == "__main__":
    main()
