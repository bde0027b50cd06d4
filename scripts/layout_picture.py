import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
# "routed" shows the signal layers M2 to M7 as well
routed = len(sys.argv) > 4 and sys.argv[4] == "routed"

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef")
         for name in ("fakeram_256x64", "fakeram7_2048x39", "fakeram7_256x256", "fakeregfile_64x64")]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# the cell and macro outlines carry the placed picture; a routed one adds the signal layers
signal = ("M2", "M3", "M4", "M5", "M6", "M7")
for layer in view.each_layer():
    name = layer.source
    shown = ("OUTLINE" in name.upper()) or name.startswith("M8") or name.startswith("M9")
    if routed and name.startswith(signal) and "OUTLINE" not in name.upper():
        shown = True
    layer.visible = shown
view.zoom_fit()

height = int(width * 0.7)
view.save_image(png_file, width, height)
