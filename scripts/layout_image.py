import os
import pya

build = os.environ["BUILD"]
checkpoint = os.environ["CHECKPOINT"]
source = f"{build}/reports/{checkpoint}.instances.txt"
target = f"{build}/reports/{checkpoint}.png"

# Kinds in drawing order, with fill colours
kinds = {
    "blockage": 0xE0E0E0,
    "macro": 0x4A6FA5,
    "tap": 0xB0B0B0,
    "logic": 0x6AAA64,
    "buffer": 0xE3B341,
    "flop": 0xC9485B,
    "gate": 0x7B3FA0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
outline = layout.layer(100, 0)

with open(source) as lines:
    die = next(lines).split()
    width, height, dbu = int(die[1]), int(die[2]), int(die[3])
    scale = 1000 / dbu
    top.shapes(outline).insert(pya.Box(0, 0, int(width * scale), int(height * scale)))
    for line in lines:
        kind, *box = line.split()
        x0, y0, x1, y1 = (int(int(value) * scale) for value in box)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, colour in enumerate(kinds.values(), start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1500, int(1500 * height / width))
print(f"wrote {target}")
