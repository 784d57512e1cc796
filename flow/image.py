# Picture of the placed layout
#
# klayout -zz -r flow/image.py -rd boxes=placed_boxes.tsv -rd out=placed.png
# Cells are coloured by the top-level instance that holds them.
import re
import pya

groups = [
    ("engines", re.compile(r"engine"), 0xe07020),
    ("pair search", re.compile(r"pair_search"), 0x20a0a0),
    ("outer bank and row path", re.compile(r"outer_bank|row_path"), 0x3090d0),
    ("seed generator and broadcast", re.compile(r"seed_gen|bcast"), 0x30a040),
    ("configuration and ring", re.compile(r"cfg_regs|ring_node|handshake"), 0xa040c0),
    ("ingest and event control", re.compile(r"ingest|event_ctrl"), 0xc0b020),
    ("reduction", re.compile(r"reduce"), 0xd02060),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("blackcap_rms")
die_layer = layout.layer(1, 0, "die")
macro_layer = layout.layer(2, 0, "macro")
pin_layer = layout.layer(3, 0, "pin")
other_layer = layout.layer(4, 0, "other cells")
group_layers = [layout.layer(10 + i, 0, name) for i, (name, _, _) in enumerate(groups)]

# Sort every box onto its layer
counts = {}
with open(boxes) as file:
    for line in file:
        kind, name, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "die":
            top.shapes(die_layer).insert(box)
            continue
        if kind == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        if kind == "pin":
            top.shapes(pin_layer).insert(box.enlarged(3.0, 3.0))
            continue
        head = name.split("/")[0]
        layer = other_layer
        for index, (_, pattern, _) in enumerate(groups):
            if pattern.search(head):
                layer = group_layers[index]
                break
        counts[layer] = counts.get(layer, 0) + 1
        top.shapes(layer).insert(box)
print(f"Image: {sum(counts.values())} cells")
for (name, _, colour), layer in zip(groups, group_layers):
    print(f"Image: {name}: {counts.get(layer, 0)} cells in #{colour:06x}")
print(f"Image: other cells: {counts.get(other_layer, 0)} cells in #b0b0b0, macros in #2040a0, pins in #ff0000")

# Draw each layer in its colour
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
scratch = out.rsplit(".", 1)[0] + ".gds"
layout.write(scratch)
index = view.load_layout(scratch, False)
view.clear_layers()
styles = [(die_layer, 0x4060a0, 1, False), (other_layer, 0xb0b0b0, 0, False)]
styles += [(layer, colour, 0, False) for layer, (_, _, colour) in zip(group_layers, groups)]
styles += [(macro_layer, 0x2040a0, 2, False), (pin_layer, 0xff0000, 0, False)]
for layer, colour, pattern, transparent in styles:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 680)
print(f"Image: saved {out}")
