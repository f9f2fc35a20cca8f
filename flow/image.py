# ============================================================================
# image.py  Layout picture from the placed DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1080)
if not os.path.getsize(picture):
    sys.exit(f"{picture} is empty")
