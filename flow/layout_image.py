# ============================================================================
# layout_image.py    KLayout picture of a placed DEF
# ============================================================================

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech = os.path.join(kit, "libs.tech", "klayout", "tech")
lefs = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
]
for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist",
               "RM_IHPSG13_2P_512x32_c2_bm_bist",
               "RM_IHPSG13_2P_256x32_c2_bm_bist"):
    lefs.append(os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", master + ".lef"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(tech, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)

# A flat copy draws no cell frames or names.
layout = view.cellview(0).layout()
layout.top_cell().flatten(-1, True)

view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Cells by their Metal1 pins, macros by their Metal4 obstruction, the
# power straps and the edge pins on Metal3
for source, frame, fill, pattern in (
        ("50/4", 0x7890a8, 0xc8d8e8, 0),
        ("8/2", 0x505050, 0x505050, 0),
        ("67/0", 0x3060c0, 0x3060c0, 0),
        ("126/0", 0xd08020, 0xd08020, 0),
        ("30/2", 0xc02020, 0xc02020, 0)):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.frame_color = frame
    layer.fill_color = fill
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
width = int(width)
view.save_image(image_file, width, width * 10 // 16)
