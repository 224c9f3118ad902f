# LAYOUT PICTURE
# Draws the placed DEF with the kit's LEF views into a small PNG of the whole
# die: pads, SRAMs, cells and the grid. make picture gives the file names.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(placed, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layers)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, 900, 900)
