# Draws the boxes from layout_boxes.tcl as a placement picture, cells colored by unit.
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd out=X.png -rd width=800
#        -rd groups="name=regex;name=regex;..."
import re

import pya

size = int(globals().get("width", "800"))
rules = [item.split("=", 1) for item in globals().get("groups", "").split(";") if "=" in item]
colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return pya.DBox(x0, y0, x1, y1)


with open(boxes) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "die":
            die = box(words[1:5])
            top.shapes(layer("die")).insert(die)
            continue
        name = words[5].replace("\\", "")
        group = "macro" if words[0] == "macro" else "other"
        if group != "macro":
            for label, pattern in rules:
                if re.search(pattern, name):
                    group = label
                    break
        top.shapes(layer(group)).insert(box(words[1:5]))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

order = ["die", "macro", "other"] + [label for label, _ in rules]
for number, name in enumerate(order):
    if name not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.name = name
    if name == "die":
        props.frame_color = 0x000000
        props.fill_color = 0xffffff
        props.dither_pattern = 1
    elif name == "macro":
        props.frame_color = 0x404040
        props.fill_color = 0xa0a0a0
        props.dither_pattern = 0
    elif name == "other":
        props.frame_color = 0xc8c8c8
        props.fill_color = 0xc8c8c8
        props.dither_pattern = 0
    else:
        color = colors[(number - 3) % len(colors)]
        props.frame_color = color
        props.fill_color = color
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
height = max(100, int(size * die.height() / die.width()))
view.zoom_box(die.enlarged(die.width() / 100, die.height() / 100))
view.save_image(out, size, height)
