import os

import pya

# LAYERS
# The supply straps on M8 and M9 and the seam and port wires on M5, on black.
shown = ("M5 drawing", "M8 drawing", "M9 drawing")
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(os.environ["VEGA_GDS"], 0)
view.load_layer_props(os.environ["VEGA_LYP"])
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(properties.name.endswith(name) for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["VEGA_IMAGE"], 2200, 920)
