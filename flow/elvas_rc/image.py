# Placed top picture

import pya

styles = {
    "die": (0x000000, 0, 3),
    "region": (0x2a7fff, 3, 1),
    "blockage": (0xb0b0b0, 2, 1),
    "strap": (0xe0c060, 9, 1),
    "cell": (0x30a030, 0, 0),
    "partition": (0xc04040, 1, 2),
    "pin": (0xff00ff, 0, 1),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("elvas_rc")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
labels = []

# Read the shapes that the placed database gave
with open(shapes_file) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        box = pya.DBox(x1, y1, x2, y2)
        top.shapes(layers[kind]).insert(box)
        if kind in ("partition", "region"):
            labels.append((fields[5], box))

# Label partitions and regions at their centres
text_layer = layout.layer(99, 0)
for name, box in labels:
    text = pya.DText(name, pya.DTrans(box.center().x - 20, box.center().y))
    top.shapes(text_layer).insert(text)

# Draw and save
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("elvas_rc").cell_index(), index)
for kind, (color, pattern, width) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "99/0@1"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "12")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 920)
print(f"Image: wrote {image_file}")
