# ROUTED CHIP PICTURE
# Draws the final DEF without fill as a few flat colours: standard cells,
# SRAMs, pad cells and bond pads, and the core clock's trunk and H-tree wires
# on top, so that each can be told apart at a small size.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.net_property_name = "net"
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

source = pya.Layout()
source.read(routed, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
chip = picture.create_cell("chip")
names = ["die", "cells", "srams", "pads", "clock"]
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(names)}
chip.shapes(layers["die"]).insert(top.bbox())

# INSTANCES
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        chip.shapes(layers["srams"]).insert(box)
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        chip.shapes(layers["pads"]).insert(box)
    elif name.startswith("sg13g2_fill") or name.startswith("sg13g2_Filler"):
        continue
    else:
        chip.shapes(layers["cells"]).insert(box)

# CLOCK TRUNK AND H-TREE
# The pad's trunk and the nets from the core's middle to the quarter taps.
trunk = ("clk_core_trunk_", "clk_core_half")
for layer_index in source.layer_indexes():
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and str(net).startswith(trunk):
            box = shape.bbox()
            # Widened so that a 1 um wire shows on a 3 mm die.
            chip.shapes(layers["clock"]).insert(box.enlarged(4000, 4000))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
colours = {"die": 0xf4f4f4, "cells": 0x9bbf8a, "srams": 0x2f5597, "pads": 0xb07d48, "clock": 0xd62728}
view.clear_layers()
for name in names:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (names.index(name) + 1)
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(size), int(size))
