# Picture of a placed DEF: klayout -zz -r flow/place_image.py -rd def_file=DEF -rd png_file=PNG [-rd width=PIXELS]
import os

import pya

lefs = ["build/tech/lef/asap7_tech_1x_201209.lef", "build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/tech/lef/fakeregfile_128x64.lef"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# LEF paths would otherwise count from the DEF's folder
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(globals().get("width", 1600))
view.save_image(png_file, width, round(width * 0.675))
print(f"place_image: wrote {png_file}")
