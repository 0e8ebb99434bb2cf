# ------------------------------------------------------------------------
# eco_image.py  Picture of an ECO's new cells in the merged GDS
# ------------------------------------------------------------------------

# Usage: klayout -zz -r scripts/eco_image.py -rd gds=FILE -rd lyp=FILE
#        -rd changes=ECO_REPORT -rd image=FILE.png [-rd width=PIXELS]

import pya

width = int(globals().get("width", "400"))
margin = 6.0

# Added cells from the ECO's change report: name, cell, x, y, width, height
cells = []
section = None
with open(changes) as handle:
    for line in handle:
        words = line.split()
        if line.strip() and not line.startswith(" "):
            section = words[0]
            continue
        if section == "Added" and len(words) == 6:
            cells.append(tuple(float(word) for word in words[2:]))
if not cells:
    raise RuntimeError(f"eco_image: no added cells with sizes in {changes}")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("no-stipple", "true")

# The routed signal layers stay pale, so that the new cells stand out.
pale = {"M2": 0xc8d0e8, "M3": 0xc8e0d0, "M4": 0xecc8c8, "M5": 0xf0e0c0, "M6": 0xdcd0ec, "M7": 0xc8e4e4}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
    properties.visible = metal in pale
    if properties.visible:
        properties.fill_color = pale[metal]
        properties.frame_color = pale[metal]
    view.set_layer_properties(layer, properties)
    layer.next()

# New cells on a layer of their own, drawn last in solid red
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO cells"))
for x, y, dx, dy in cells:
    top.shapes(marker).insert(pya.DBox(x, y, x + dx, y + dy))
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xd01010
properties.frame_color = 0xd01010
properties.dither_pattern = 0
properties.width = 2
properties.visible = True
view.insert_layer(view.end_layers(), properties)

left = min(x for x, _, _, _ in cells) - margin
right = max(x + dx for x, _, dx, _ in cells) + margin
bottom = min(y for _, y, _, _ in cells) - margin
upper = max(y + dy for _, y, _, dy in cells) + margin
# A tall, narrow patch is widened to a third of its height.
if right - left < (upper - bottom) / 3:
    middle = (left + right) / 2
    left = middle - (upper - bottom) / 6
    right = middle + (upper - bottom) / 6
view.zoom_box(pya.DBox(left, bottom, right, upper))
height = int(width * (upper - bottom) / (right - left))
view.save_image(image, width, height)
print(f"eco_image: {len(cells)} cells, {image}, {width} x {height} pixels")
