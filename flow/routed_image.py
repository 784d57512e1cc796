# Picture of the routed layout
#
# klayout -zz -r flow/routed_image.py -rd gds=final.gds -rd out=routed.png
# Draws the signal layers Metal2 to Metal5 of the final GDS, each over the
# one below it, at 2400 pixels across.
import pya

# GDS layer and colour of each drawn layer, from the kit's layer map
layers = [
    ("Metal2", 10, 0, 0xf0a0a0),
    ("Metal3", 30, 0, 0x90d090),
    ("Metal4", 50, 0, 0xe0c060),
    ("Metal5", 67, 0, 0x7090e0),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, layer, datatype, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Size the picture to the die's aspect ratio
box = view.active_cellview().layout().top_cell().dbbox()
width = 2400
height = max(200, int(width * box.height() / box.width()) + 20)
view.save_image(out, width, height)
print(f"Image: wrote {out}, {width} x {height} pixels, die {box.width():.2f} x {box.height():.2f} um")
