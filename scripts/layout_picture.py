# draws the boxes from layout_boxes.tcl, cells coloured by unit, with a legend
# under the die
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd out=X.png -rd width=800
import pya

size = int(globals().get("width", "800"))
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


units = []
with open(boxes) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "die":
            die = box(words[1:5])
            top.shapes(layer("die")).insert(die)
        elif words[0] == "unit":
            units.append(" ".join(words[1:]))
        else:
            top.shapes(layer(" ".join(words[6:]))).insert(box(words[1:5]))

# styles
styles = {
    "die": (0x000000, 0xffffff, 1),
    "fill": (0xe6e6e6, 0xe6e6e6, 0),
    "macro": (0x404040, 0xa0a0a0, 0),
    "other": (0x404040, 0x404040, 0),
    "swatch": (0x404040, 0x404040, 1),
    "legend": (0x000000, 0x000000, 0),
}
for number, unit in enumerate(units):
    styles[unit] = (colors[number % len(colors)], colors[number % len(colors)], 0)

# legend
# the legend is laid out in pixels of the final image and drawn as polygons in
# um, so that its text keeps its size whatever the die.
frame = die.enlarged(die.width() / 100, die.height() / 100)
pixel = frame.width() / size
labels = {"fill": "filler cells", "macro": "macros"}
entries = [name for name in units + ["other", "macro", "fill"] if name in layers]
font = pya.TextGenerator.default_generator()
ink = layer("legend")
x = frame.left + 6 * pixel
y = frame.bottom - 22 * pixel
for name in entries:
    text = font.text(labels.get(name, name), layout.dbu, 16 * pixel)
    advance = 26 * pixel + text.bbox().width() * layout.dbu
    if x + advance > frame.right and x > frame.left + 6 * pixel:
        x = frame.left + 6 * pixel
        y -= 22 * pixel
    swatch = pya.DBox(x, y, x + 14 * pixel, y + 14 * pixel)
    top.shapes(layer(name)).insert(swatch)
    top.shapes(layer("swatch")).insert(swatch)
    top.shapes(ink).insert(text.moved(pya.DVector(x + 20 * pixel, y + 2 * pixel).to_itype(layout.dbu)))
    x += advance + 16 * pixel
picture = frame + pya.DBox(frame.left, y - 8 * pixel, frame.right, frame.top)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

for name in ["die", "fill", "macro", "other"] + units + ["swatch", "legend"]:
    if name not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.name = name
    props.frame_color, props.fill_color, props.dither_pattern = styles[name]
    view.insert_layer(view.end_layers(), props)

view.max_hier()
height = int(size * picture.height() / picture.width())
view.zoom_box(picture)
view.save_image_with_options(out, size, height, 0, 2, 0, picture, False)
