# Picture of a level from the outline that image.tcl writes
import os
import pya

styles = {
    "die": (0x202020, 1),
    "macro": (0xb0b0b0, 0),
    "macro_pins": (0xe0a000, 0),
    "cell": (0x4a78c8, 0),
    "tap": (0x40a040, 0),
    "strap": (0xe08080, 1),
    "pin": (0xe000e0, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("outline")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(styles)}
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (color, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % list(styles).index(kind)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 1400
view.save_image(os.environ["IMAGE_PNG"], width, int(width * box.height() / box.width()) + 20)
