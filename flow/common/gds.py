# ============================================================================
# gds.py : stream a routed DEF with the cells' layouts
# ============================================================================

import os
import re
import sys

import pya


def main():
    top_name = os.environ["TOP"]

    # Reader settings
    # The technology file gives the layer map, and names its LEF relative to
    # the DEF's folder. The LEF files are named here in full, since a DEF
    # streamed from elsewhere would lose its vias with a warning alone.
    technology = pya.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = os.environ["LEF_FILES"].split()
    config.produce_regions = False
    config.produce_placement_blockages = False

    layout = pya.Layout()
    layout.read(os.environ["DEF_FILE"], options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {top_name}")

    # Cell layouts
    # The cells drawn from their LEF views are emptied and filled again from
    # the layouts, which merge into them by name. Vias stay as the DEF made
    # them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in os.environ["GDS_FILES"].split():
        layout.read(path)

    # The top and the cells that it places, as instances
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    # Checks
    # Only the macros that ship without a layout may stay empty.
    allowed = re.compile(os.environ["EMPTY_CELLS"])
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    print(f"gds: {result.cells()} cells, empty by design: {', '.join(empty) or 'none'}")
    if errors:
        sys.exit(1)

    result.write(os.environ["GDS_OUT"])


main()
