import pya

# Drawing order, bottom first, with each layer's color
STYLE = [
    ("DIE", 0x303030),
    ("CELL", 0x9e9e9e),
    ("MACRO", 0x43a047),
    ("M6", 0x29b6f6),
    ("M7", 0xef5350),
    ("CORRIDOR", 0xffb300),
    ("KEEPOUT", 0x8e24aa),
    ("PIN", 0xffeb3b),
    ("ECO", 0x00e5ff),
]

# The boxes come from flow/image.tcl, and boxes, image and width from -rd.
layout = pya.Layout()
canvas = layout.create_cell("placement")
layers = {name: layout.layer(pya.LayerInfo(name)) for name, color in STYLE}
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "DBU":
            layout.dbu = 1.0 / int(fields[1])
            continue
        canvas.shapes(layers[fields[0]]).insert(pya.Box(*[int(value) for value in fields[1:]]))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, color in STYLE:
    node = pya.LayerPropertiesNode()
    node.source = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

bounds = canvas.dbbox()
width = int(width)
view.save_image(image, width, int(width * bounds.height() / bounds.width()))
