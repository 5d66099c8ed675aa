# Layout picture

import os

import pya

# Read the layout with its abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["TOP_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(os.environ["TOP_DEF"], options, True)
view.max_hier()

# Hide the rails and the fill of the lower layers
for layer in view.each_layer():
    if layer.source_name in ("Metal1", "Metal2", "Metal3", "Metal4"):
        layer.visible = False
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 1600, 440)
print("picture:", os.environ["TOP_IMAGE"])
