# Layout picture from a DEF

import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the DEF with the technology, cell and SRAM LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram, name + ".lef")
    for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
]
lefdef.produce_routing = False
lefdef.produce_special_routing = True

# Draw the top and two levels below it
view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier_levels = 2
view.add_missing_layers()
view.zoom_fit()

# Save a small picture
view.save_image(os.environ["IMAGE_PNG"], 750, 500)
print("Saved", os.environ["IMAGE_PNG"])
