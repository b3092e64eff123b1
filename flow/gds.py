import re
import sys

import pya

# Abstract cells that the macros' own layouts leave empty on purpose.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_\w+")


def merge(tech_file, map_file, lef_files, def_file, gds_files, top_name, out_file):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = map_file
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: {def_file} has no cell {top_name}")
        return 1

    # The cells' LEF views are emptied and filled from their layouts, vias excepted.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            faults += 1
    if faults:
        return 1

    # no time stamps, so that a rebuild from the same database gives the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(out_file, save_options)
    print(f"gds: {out_file}, {merged.cells()} cells")
    return 0


sys.exit(merge(tech_file, map_file, lef_files.split(), def_file, gds_files.split(), top_name, out_file))  # noqa: F821
