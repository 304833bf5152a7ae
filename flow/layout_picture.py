# Layout picture
#
# klayout -zz -r flow/layout_picture.py -rd def=DESIGN.def -rd png=OUT.png

import glob
import os

import klayout.db as db
import klayout.lay as lay

pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
lefs = [os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"]
lefs += glob.glob(pdk + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
lefs += glob.glob(pdk + "/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef")

# Read the DEF with cell and macro abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
print(f"layout_picture: reading {def_path}" if (def_path := globals().get("def")) else "layout_picture: no def given")
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# Draw outlines of cells and macros
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, 900, 720)
print(f"layout_picture: wrote {png}")
