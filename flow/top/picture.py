# Layout picture

import os

import pya

# Read the layout with its abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["TOP_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(os.environ["TOP_DEF"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Draw each macro's outline on a layer of its own
outline = layout.layer(pya.LayerInfo(1000, 0, "macros"))
cells = layout.layer(pya.LayerInfo(1001, 0, "cells"))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13") or name == "prx_fft_lane":
        top.shapes(outline).insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        top.shapes(cells).insert(instance.bbox())

# Show macros, cells, pins and the TopMetal1 straps only
for layer in view.each_layer():
    name = layer.source_name
    layer.visible = name.startswith("TopMetal1") or "PIN" in name
for number, colour in ((1001, 0x40c040), (1000, 0x4060c0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = 0xffffff if number == 1000 else colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 1600, 440)
print("picture:", os.environ["TOP_IMAGE"])
