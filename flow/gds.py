import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cell_gds = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
]

tech = pya.Technology()
tech.load(os.path.join(tech_dir, "sg13g2.lyt"))

# The technology's LEF and map paths count from the DEF's folder, so both are given in
# full. A LEF that is not found costs the signal vias with only a warning.
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# cell and SRAM layouts
for path in cell_gds:
    layout.read(path)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_ghost_cell()]
if empty:
    print("gds: no layout for %d cells: %s" % (len(empty), " ".join(sorted(empty)[:20])))
    sys.exit(1)

# cells of the kit's files that the design does not use
used = set(top.called_cells())
used.add(top.cell_index())
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        cell.prune_cell()

layout.write(os.environ["GDS_OUT"])
print("gds: %s with %d cells, top %s" % (os.environ["GDS_OUT"], len(used), top.name))
