# ------------------------------------------------------------------------
# gds_image.py  Picture of a merged GDS
# ------------------------------------------------------------------------

# Usage: klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd lyp=FILE
#        -rd image=FILE.png [-rd width=PIXELS]

import pya

width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("no-stipple", "true")

# Cells and fill drown the picture at this scale, so only the signal
# wiring of M2 to M7 is drawn, one solid colour a layer. The SRAMs have no
# layout and stay blank.
colours = {"M2": 0x4060c0, "M3": 0x40a060, "M4": 0xc84848, "M5": 0xe0a030, "M6": 0x8050c0, "M7": 0x309090}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
    properties.visible = metal in colours
    if properties.visible:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"gds_image: {image}, {width} x {height} pixels")
