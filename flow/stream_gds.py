# ============================================================================
# stream_gds.py    GDS of the routed block from its DEF
# ============================================================================

import os
import re
import sys

import pya

top_name = "alsephina_mos"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
)

# The bit-cell kit cells of the SRAM views are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# ============================================================================
# DEF with its LEF views
# ============================================================================

# Absolute LEF paths, because the reader would take relative ones from the
# DEF's folder and silently drop the vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"),
                    os.path.join(cells, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]
config.map_file = os.path.join(tech, "sg13g2.map")
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_net_names = True
config.produce_inst_names = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_cell_outlines = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# ============================================================================
# Cell layouts from the kit
# ============================================================================

# The LEF frames are emptied and filled from the kit's GDS, which the
# reader merges into the cells of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for master in sram_masters:
    layout.read(os.path.join(srams, "gds", master + ".gds"))

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

# ============================================================================
# Checks
# ============================================================================

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout in the kit")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed under {top_name}")
        errors += 1

top = streamed.cell(top_name)
instances = top.child_instances()
vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
print(f"{instances} instances in {top_name}, {streamed.cells()} cells, {vias} via cells")
if vias == 0:
    print("ERROR the DEF's vias are missing")
    errors += 1

# TopMetal2 (134/0) belongs to the top level.
top_metal2 = streamed.find_layer(134, 0)
if top_metal2 is not None and not top.bbox_per_layer(top_metal2).empty():
    print("ERROR shapes on TopMetal2")
    errors += 1

if errors:
    sys.exit(f"{errors} errors, no GDS written")

streamed.write(gds_file)
print(f"wrote {gds_file}")
