# ============================================================================
# stream_gds.py    GDS of the routed block from its DEF
# ============================================================================

import os
import sys

import klayout.db as db

top = sys.argv[1]
def_file = sys.argv[2]
gds_file = sys.argv[3]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")
map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
sram_masters = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

lef_files = [
    os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(ref, "sg13g2_sram", "lef", name + ".lef") for name in sram_masters]

cell_gds_files = [os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(ref, "sg13g2_sram", "gds", name + ".gds") for name in sram_masters
]

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"GDS FAIL: {def_file} has no cell {top}")

# ----------------------------------------------------------------------------
# Kit cell layouts in place of their LEF abstracts
# ----------------------------------------------------------------------------
# Each kit cell is emptied and filled again from the kit's GDS under the same
# name. Vias of the routes and the grid stay as the DEF gave them.
abstract_names = set()
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_") or cell.name in sram_masters:
        abstract_names.add(cell.name)
        cell.clear()

for gds in cell_gds_files:
    layout.read(gds)

empty = sorted(name for name in abstract_names if layout.cell(name).is_empty())
if empty:
    sys.exit(f"GDS FAIL: no layout for {len(empty)} cells, first {empty[:10]}")

# ----------------------------------------------------------------------------
# Top cell only
# ----------------------------------------------------------------------------
# Cells of the kit's libraries that the block does not place are dropped.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
output.write(gds_file)

label_count = sum(1 for _ in output_top.each_shape(output.layer(db.LayerInfo(126, 25))))
print(f"GDS: {gds_file}, {output.cells()} cells, {label_count} TopMetal1 labels")
