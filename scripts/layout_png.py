# ==============================================================================
# layout_png.py  Renders a placed DEF and its LEFs to a PNG
# ==============================================================================
#
# klayout -zz -r scripts/layout_png.py -rd def_file=FILE -rd lef_files=A.lef,B.lef -rd png_file=OUT.png -rd width=800

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_file, int(width), int(width) * 5 // 6)
