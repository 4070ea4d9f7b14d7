"""Layout picture of a GDS: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd png=FILE."""

import os

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
if os.path.exists(properties):
    view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 800)
print("wrote", png)
