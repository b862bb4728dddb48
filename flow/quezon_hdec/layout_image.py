# =============================================================================
# layout_image.py : small picture of a placed quezon_hdec DEF
# =============================================================================
# klayout -zz -rd layout=IN.def -rd image=OUT.png -rd lane_lef=LANE.lef [-rd hidden=M8,M9] -r layout_image.py

import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    kit + "asap7_tech_1x_201209.lef",
    kit + "asap7sc7p5t_28_L_1x_220121a.lef",
    kit + "asap7sc7p5t_28_R_1x_220121a.lef",
    kit + "asap7sc7p5t_28_SL_1x_220121a.lef",
    kit + "fakeram_256x128.lef",
    lane_lef,
]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# By default macros, cells and pins only: the rails and the grid above M6
# would cover them. A routed picture names its own hidden layers.
try:
    hidden = tuple(hidden.split(","))
except NameError:
    hidden = ("M1", "M2", "M7", "M8", "M9", "V1", "V6", "V7", "V8", "V9", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.startswith(hidden) or properties.name.startswith(hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 640, 640)
