# Pictures of the routed swp_port for the run records, drawn with klayout:
# the routing layers of the final GDS, and the global-route congestion map
# (flow/scripts/congestion_map.py: a row per tile with its value in percent).
import csv
import os
import pya

WIDTH = int(os.environ.get("SWP_WIDTH", "1600"))
HEIGHT = int(os.environ.get("SWP_HEIGHT", "360"))


def finish(view, image):
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, WIDTH, HEIGHT)


def show_layers(view, styles):
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in styles
        if key in styles:
            color, pattern = styles[key]
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = pattern
        view.set_layer_properties(layer, properties)
        layer.next()


# routing layers of the GDS, lower ones first (GDS layer, datatype)
def routed_image(gds, image):
    view = pya.LayoutView()
    view.load_layout(gds, True)
    styles = {
        (20, 0): (0x4080ff, 9),
        (30, 0): (0x40c040, 9),
        (40, 0): (0xc040c0, 9),
        (50, 0): (0xe0a000, 9),
        (60, 0): (0x00b0b0, 9),
        (70, 0): (0xe04040, 9),
    }
    show_layers(view, styles)
    finish(view, image)


# Congestion map: tiles coloured in steps of 10% of capacity, the die's outline drawn over them.
def congestion_image(table, image, die):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    steps = [layout.layer(200 + step, 0) for step in range(11)]
    with open(table, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [name.strip().lower() for name in rows[0]]
    for row in rows[1:]:
        values = dict(zip(header, row))
        x0, y0, x1, y1 = (float(values[name]) for name in ("x0", "y0", "x1", "y1"))
        value = float(values["value"])
        step = max(0, min(10, int(value // 10)))
        top.shapes(steps[step]).insert(pya.DBox(x0, y0, x1, y1))
    outline = layout.layer(300, 0)
    x0, y0, x1, y1 = die
    top.shapes(outline).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                         pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.5))

    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("congestion")
    view.add_missing_layers()
    styles = {}
    for step in range(11):
        # white through yellow to red
        red = 255
        green = int(255 - 25.5 * step) if step <= 10 else 0
        blue = int(255 - 51 * step) if step <= 5 else 0
        styles[(200 + step, 0)] = ((red << 16) | (green << 8) | blue, 0)
    styles[(300, 0)] = (0x000000, 0)
    show_layers(view, styles)
    finish(view, image)


if "SWP_GDS" in os.environ:
    routed_image(os.environ["SWP_GDS"], os.environ["SWP_ROUTED_IMAGE"])
if "SWP_CONGESTION" in os.environ:
    die = [float(value) for value in os.environ["SWP_DIE"].split()]
    congestion_image(os.environ["SWP_CONGESTION"], os.environ["SWP_CONGESTION_IMAGE"], die)
