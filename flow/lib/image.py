# Layout picture from instance boxes

import pya

colors = {"die": 0x808080, "macro": 0xb0b0b0, "logic": 0x4878c0, "buffer": 0x50a050,
          "flop": 0xd08030, "pin": 0xc02020}
layout = pya.Layout()
layout.dbu = 1.0 / int(dbu)
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors)}

# Draw the boxes, pins widened so that they show
with open(boxes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = map(int, numbers)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 150, y0 - 150, x1 + 150, y1 + 150
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1),
                                                      pya.Point(x0, y1), pya.Point(x0, y0)], 200))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind)}/0@1"
    node.fill_color = color
    node.frame_color = 0x505050 if kind == "macro" else color
    node.dither_pattern = 0 if kind in ("macro", "pin", "die") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 660)
