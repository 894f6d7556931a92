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

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(width)
view.save_image(image_file, width, width * 10 // 16)
