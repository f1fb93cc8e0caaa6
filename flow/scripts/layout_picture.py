"""Layout picture of a placed level from its boxes.

Usage: klayout -zz -r layout_picture.py -rd boxes=BOXES.txt -rd png=OUT.png -rd width=800
"""

import pya

# Fill, frame and dither pattern, in drawing order from the bottom
STYLES = {
    "die": (0xffffff, 0x404040, 1),
    "tap": (0xc8c8c8, 0xc8c8c8, 0),
    "cell": (0x9db8df, 0x9db8df, 0),
    "macro": (0xe8a050, 0xa05a10, 0),
    "pin": (0xd02020, 0xd02020, 0),
}
KINDS = list(STYLES)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(KINDS)}

with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        box = pya.DBox(*[float(value) for value in numbers])
        # Pins are far below a pixel, so draw each as a small square.
        if kind == "pin":
            box = box.enlarged(0.4, 0.4)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind in KINDS:
    fill, frame, dither = STYLES[kind]
    node = pya.LayerPropertiesNode()
    node.source = f"{KINDS.index(kind) + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

extent = top.dbbox()
image_width = int(width)
view.save_image(png, image_width, int(round(image_width * extent.height() / extent.width())))
