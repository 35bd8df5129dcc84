# Floorplan picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
image_file = os.environ["IMAGE"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the layout from the DEF and the abstract views
config = db.LEFDEFReaderConfiguration()
config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
    os.path.join(sram_dir, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(sram_dir, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
config.produce_lef_pins = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

view.save_image(image_file, 1600, 1600)
print(f"picture: wrote {image_file}")
sys.exit(0)
