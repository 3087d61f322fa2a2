# Layout picture
# klayout -zz -r picture.py -rd shapes=FILE.shapes -rd image=FILE.png

import pya

groups = {
    "die": (1, 0xf4f4f4),
    "cell": (2, 0xb8b8b8),
    "flop": (3, 0x6a8fc8),
    "gate": (4, 0xe0a000),
    "macro": (5, 0x283c64),
    "M5": (6, 0x4070ff),
    "M6": (7, 0xff6040),
    "pin": (8, 0x00a000),
}

# Build a layout from the rectangles
layout_data = pya.Layout()
top = layout_data.create_cell("rs_slice")
with open(shapes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "dbu":
            layout_data.dbu = 1.0 / int(fields[1])
            continue
        number = groups[fields[0]][0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        top.shapes(layout_data.layer(number, 0)).insert(pya.Box(x0, y0, x1, y1))
gds = shapes + ".gds"
layout_data.write(gds)

# Draw it
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
colours = {number: colour for number, colour in groups.values()}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    number = int(props.source.split("/")[0])
    props.fill_color = colours[number]
    props.frame_color = colours[number]
    props.dither_pattern = 0
    props.width = 0
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image(image, 900, 1100)
print("picture: wrote " + image)
