# Placed top picture

import pya

styles = {
    "die": (0x000000, 1, 2),
    "region": (0x2a7fff, 5, 2),
    "blockage": (0x909090, 2, 1),
    "strap": (0xe8d890, 1, 1),
    "cell": (0x208a20, 0, 0),
    "partition": (0xc02020, 1, 3),
    "pin": (0xd000d0, 0, 1),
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
    text = pya.DText(name, pya.DTrans(box.left + 4, box.top - 12))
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
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "10")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 920)
print(f"Image: wrote {image_file}")
