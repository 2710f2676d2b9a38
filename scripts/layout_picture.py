# usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG LAYERS WIDTH HEIGHT
# LAYERS is a comma-separated list of layer/datatype pairs, for example
# 20/0,30/0,40/0,50/0,60/0 for M2 to M6. OpenROAD's image writer fails on
# the top's final database (GUI-0078), so the top's pictures come from its GDS.
import sys

import klayout.lay as lay

gds, png, layers, width, height = sys.argv[1:6]
shown = {tuple(int(value) for value in pair.split("/")) for pair in layers.split(",")}

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png, int(width), int(height))
