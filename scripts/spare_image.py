# ------------------------------------------------------------------------
# spare_image.py  Picture of a layout's spare cells
# ------------------------------------------------------------------------

# Usage: klayout -zz -r scripts/spare_image.py -rd def_file=FILE -rd lefs="FILE ..."
#        -rd image=FILE.png [-rd width=PIXELS] [-rd prefix=spare_]

import re

import pya

width = int(globals().get("width", "800"))
prefix = globals().get("prefix", "spare_")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.instance_property_name = "name"
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 50
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("no-stipple", "true")

# The layout is drawn faint: the signal wiring in pale tints, and cells,
# the supply grid and pins not at all. Macros get a grey frame of their
# own below.
pale = {"M2": 0xdde2ee, "M3": 0xdeebe2, "M4": 0xf2e0e0, "M5": 0xf4ecdc, "M6": 0xe8e2f0, "M7": 0xddeeee}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    if name in pale:
        properties.visible = True
        properties.fill_color = pale[name]
        properties.frame_color = pale[name]
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

# Spares on a layer of their own, drawn last in solid red. Each cluster
# also gets a red frame a little wider than its cells, so that it shows
# where a cell is smaller than a pixel.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
cells = []
clusters = {}
for instance in top.each_inst():
    name = instance.property("name")
    if not name or not str(name).startswith(prefix):
        continue
    box = instance.dbbox()
    cells.append(box)
    match = re.match(re.escape(prefix) + r"(\d+)_", str(name))
    key = match.group(1) if match else str(name)
    clusters[key] = clusters[key] + box if key in clusters else box
if not cells:
    raise RuntimeError(f"spare_image: no instance named {prefix}* in the layout")

macros = [instance.dbbox() for instance in top.each_inst()
          if instance.dbbox().width() > 5.0 and instance.dbbox().height() > 5.0]
span = layout.top_cell().dbbox()
margin = max(span.width(), span.height()) / 200.0
outline = layout.layer(pya.LayerInfo(1002, 0, "macros"))
for box in macros:
    top.shapes(outline).insert(box)
marker = layout.layer(pya.LayerInfo(1000, 0, "spares"))
frame = layout.layer(pya.LayerInfo(1001, 0, "spare clusters"))
for box in cells:
    top.shapes(marker).insert(box)
for box in clusters.values():
    top.shapes(frame).insert(box.enlarged(margin, margin))
for source, colour, fill in (("1002/0@1", 0xa8a8a8, False), ("1001/0@1", 0xd01010, False),
                             ("1000/0@1", 0xd01010, True)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1 if fill or colour != 0xd01010 else 2
    properties.visible = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"spare_image: {len(cells)} cells in {len(clusters)} clusters, {image}, {width} x {height} pixels")
