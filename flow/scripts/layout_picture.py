"""Layout picture of a placed level from its boxes.

Usage: klayout -zz -r layout_picture.py -rd boxes=BOXES.txt -rd png=OUT.png -rd width=800
       [-rd markers=DRC.rpt]

With markers, each violation of a detailed router's report (its "bbox = (x1,
y1) - (x2, y2)" lines) is drawn as a black square of 2 um over the picture.
A markers file without such a line is an error.
"""

import re

import pya

# Fill, frame and dither pattern, in drawing order from the bottom
STYLES = {
    "die": (0xffffff, 0x404040, 1),
    "tap": (0xc8c8c8, 0xc8c8c8, 0),
    "cell": (0x9db8df, 0x9db8df, 0),
    "macro": (0xe8a050, 0xa05a10, 0),
    "pin": (0xd02020, 0xd02020, 0),
    "marker": (0x000000, 0x000000, 0),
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

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
try:
    marker_file = markers
except NameError:
    marker_file = ""
if marker_file:
    count = 0
    with open(marker_file) as source:
        for line in source:
            match = BBOX.search(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                centre = pya.DPoint((x1 + x2) / 2, (y1 + y2) / 2)
                top.shapes(layers["marker"]).insert(pya.DBox(centre, centre).enlarged(1.0, 1.0))
                count += 1
    if count == 0:
        raise RuntimeError(f"no violation box in {marker_file}")
    print(f"layout picture: {count} markers from {marker_file}")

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
