# Picture of a placed block for the run records, drawn by KLayout in batch mode from
# the shape list that the place stage writes (kind and box in um, one a line):
#   klayout -zz -rd shapes=IN.shapes -rd png=OUT.png -rd width=PIXELS -r flow/lib/layout_image.py

import pya

colours = {
    "die": 0xffffff,
    "logic": 0x9db8d9,
    "flop": 0x2f5f9f,
    "buffer": 0x7fbf7f,
    "tap": 0xd0d0d0,
    "macro": 0xe0a040,
    "blockage": 0xd03030,
    "pin": 0x303030,
}
order = ["die", "tap", "logic", "buffer", "flop", "macro", "blockage", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(shapes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (order.index(kind) + 1)
    properties.fill_color = colours[kind]
    properties.frame_color = 0x000000 if kind in ("die", "macro", "blockage") else colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = int(width)
bbox = top.dbbox()
view.save_image(png, pixels, int(pixels * bbox.height() / bbox.width()))
