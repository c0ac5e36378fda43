# Picture of the routed block from its DEF, with the signal layers M2 to M4
# and the macro outlines; the supply straps above M4 would cover the rest.
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    + [platform + "/lef/%s.lef" % macro for macro in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")]
)
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["FLOW_DEF"], options, True)
view.max_hier()

# layers shown
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in ("M2", "M3", "M4", "OUTLINE")
    if name == "OUTLINE":
        properties.frame_color = 0xFFFF00
        properties.width = 2
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(os.environ["FLOW_PICTURE"], 800, 533)
