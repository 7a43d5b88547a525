# ------------------------------------------------------------------
# merge_gds.py
# GDS of the final DEF with the kit's cell layouts
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
design = os.environ["DESIGN"]

lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
layout_files = [os.environ["CELL_GDS"]] + os.environ["MACRO_GDS"].split()
for path in [def_file] + lef_files + layout_files + [os.environ["GDS_MAP"]]:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: cannot read {path}")

# ==================================================================
# Reader
# ==================================================================

# Layers and purposes come from the kit's stream map: wires and pins
# on datatype 0, pins again on 2 and their labels on 25. Every cell
# and memory is taken from its GDS, never from its LEF abstract.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(os.environ["GDS_MAP"])
config.dbu = 0.001
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.macro_layout_files = [os.path.abspath(path) for path in layout_files]
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = db.Layout()
layout.read(def_file, options)

# ==================================================================
# Checks
# ==================================================================

top = layout.top_cells()
if len(top) != 1 or top[0].name != design:
    sys.exit(f"merge_gds: expected the one top cell {design}, found {[cell.name for cell in top]}")
top = top[0]

# Every placed master must have brought its own layout
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.bbox().empty() or cell.is_ghost_cell():
        empty.add(cell.name)
if empty:
    sys.exit(f"merge_gds: no layout for {sorted(empty)[:10]}")

print(f"merge_gds: {top.child_instances()} instances, top cell {design}")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
