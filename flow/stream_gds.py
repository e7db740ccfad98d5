"""Stream the routed DEF to GDS with the kit's cell and memory layouts."""

import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
memories = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]

# Views as the layout was made with them
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for memory in memories:
    view = os.path.join(platform, "lef", memory + ".lef")
    if not os.path.exists(view):
        view = os.path.join(kit, "sg13g2_sram", "lef", memory + ".lef")
    lefs.append(view)
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", memory + ".gds") for memory in memories]

# The platform's layer map, with every path absolute, because the reader
# resolves relative ones from the DEF's folder and drops vias it can't find
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells and memories keep only their names from LEF; the kit's GDS fills them
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
for cell in layout.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

empty = [cell.name for cell in layout.each_cell() if cell.name in placed and cell.is_empty()]
if empty:
    sys.exit("gds: no layout for " + ", ".join(sorted(empty)[:10]))
# The library's unused cells come in as further top cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds: {top.name}, {len(placed)} masters, {os.path.getsize(gds_file) / 1e6:.1f} MB")
