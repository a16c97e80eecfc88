# Layout picture of a DEF with klayout: cell outlines, macros, pins and bump landings
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["SWP_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_obstructions = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["SWP_DEF"], options, True)

# (cell outlines hollow, macro obstructions on M3 filled, pins filled)
styles = {
    "OUTLINE": (0xb0b0b0, 1),
    "M3": (0x3060c0, 0),
    "M5.PIN": (0xffd000, 0),
    "M7.PIN": (0xffd000, 0),
    "M4.PIN": (0x3060c0, 0),
    "M6.PIN": (0xffd000, 0),
    "M9.PIN": (0xff3030, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split(" ")[0]
    properties.visible = name in styles
    if name in styles:
        color, pattern = styles[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["SWP_IMAGE"], int(os.environ.get("SWP_WIDTH", "1600")), int(os.environ.get("SWP_HEIGHT", "360")))
