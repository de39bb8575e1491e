# ============================================================================
# stream_gds.py : final DEF streamed to GDS with KLayout
# ============================================================================

# Run as: klayout -zz -rd def_file=... -rd gds_file=... -rd design=...
#   -rd lefs="..." -rd cell_gds="..." -rd empty_cells="..." -r stream_gds.py
# Cells stay instances of the kit's own layouts. A cell that no GDS draws is
# an error unless it is named in empty_cells.

import os
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
NAMES = ("def_file", "gds_file", "design", "lefs", "cell_gds", "empty_cells")


def main(def_file, gds_file, design, lefs, cell_gds, empty_cells):
    for name in lefs.split() + cell_gds.split() + [def_file, TECH_FILE]:
        if not os.path.isfile(name):
            print(f"stream: {name} is missing")
            return 1

    # The platform's layer map, with every LEF given by absolute path
    tech = pya.Technology()
    tech.load(TECH_FILE)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f"stream: no cell {design} in {def_file}")
        return 1

    # LEF abstracts give way to the kit's layouts. Vias stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in cell_gds.split():
        layout.read(name)

    # Only the design's tree is written.
    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(design).copy_tree(top)

    allowed = set(empty_cells.split())
    errors = 0
    for cell in output.each_cell():
        if cell.name == design:
            continue
        if cell.is_empty() and cell.name not in allowed:
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed")
            errors += 1
    if errors:
        return 1

    # Without the library's dates the stream of one layout is the same file
    # every time, so that a sign-off run of a level still names the GDS
    # that make writes again.
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(gds_file, options)
    cells = sum(1 for _ in output.each_cell())
    print(f"stream: {gds_file} written, {cells} cells")
    return 0


missing = [name for name in NAMES if name not in globals()]
if missing:
    print(f"stream: give {', '.join(missing)} with -rd")
    sys.exit(1)
sys.exit(main(*(globals()[name] for name in NAMES)))
