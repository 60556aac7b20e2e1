"""Stream the final DEF to GDS with the cells' and memories' own layouts."""
import os
import sys

import klayout.db as db

def_file, gds_out, tech_file, lef_list, gds_list, top = sys.argv[1:7]

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's LEF list would be read relative to the DEF, so the LEF files are named in full.
lefdef.lef_files = lef_list.split(",")
lefdef.macro_layout_files = gds_list.split(",")
lefdef.map_file = os.path.join(os.path.dirname(tech_file), lefdef.map_file)
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# Every placed cell needs a layout, and an empty one means a missing GDS. The memories hold some empty
# cells of their own, so only the cells placed in the top are checked.
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in {def_file}")
empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"gds_merge: cells without a layout: {', '.join(sorted(empty)[:20])}")

layout.write(gds_out)
print(f"gds_merge: wrote {gds_out} with {len(list(top_cell.each_inst()))} instances")
