# Picture of a routed GDS for runs/, metal layers only
#
#   klayout -zz -r scripts/gds_picture.py -rd gds=LAYOUT.gds -rd png=OUT.png [-rd size=1400]
#
# scripts/layout_picture.py draws the same layers from a DEF, with the cells,
# macros and a legend, and is what `make pictures` uses.

import pya

size = int(globals().get("size", 1400))

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#0c0c10")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal layers of the kit's GDS, lowest drawn first, coloured as in layout_picture.py
view.clear_layers()
for number, colour in ((19, 0x6E7896), (20, 0x326EEB), (30, 0x28BE6E), (40, 0xEBC328), (50, 0xF05F3C), (60, 0xD750D7), (70, 0x3CE1EB)):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
if box.width() >= box.height():
    width, height = size, int(size * box.height() / box.width())
else:
    width, height = int(size * box.width() / box.height()), size
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels")
