import os
import pya

build = os.environ["BUILD"]
source = f"{build}/reports/6_final.clock.txt"
target = f"{build}/reports/6_final.clock.png"
image_width = 1600
margin = 12  # pixels around the die
legend_height = 36  # pixels below the die

# STYLES
# Layers in drawing order, each with its legend label, fill colour, frame colour, line
# width and marker size in pixels. A cell is drawn as a square marker around its centre,
# because at this scale most clock cells are narrower than a pixel row.
styles = {
    "macro": ("macro", 0xDDDDDD, 0xA0A0A0, 1, None),
    "register": ("register", 0x9DB8D8, 0x9DB8D8, 0, 2),
    "leaf": ("leaf wire", None, 0xF5A623, 1, None),
    "load": ("load", 0xA0A0A0, 0xA0A0A0, 0, 3),
    "other": ("other", 0x8D6E63, 0x8D6E63, 0, 4),
    "subtree": ("subtree", 0x2E8B57, 0x2E8B57, 0, 5),
    "gate": ("clock gate", 0x7B3FA0, 0x7B3FA0, 0, 7),
    "spine": ("spine wire", None, 0xD0508A, 3, None),
    "trunk": ("trunk wire", None, 0x8B0000, 3, None),
    "delay": ("delay", 0x00A0A0, 0x00A0A0, 0, 7),
    "sram": ("SRAM branch", 0xD4A000, 0xD4A000, 0, 9),
    "spine_cell": ("spine", 0xE0007A, 0xE0007A, 0, 8),
    "htree": ("H-tree", 0x00A0E0, 0x00A0E0, 0, 8),
    "trunk_cell": ("trunk", 0x1F5FBF, 0x1F5FBF, 0, 8),
    "root": ("root", 0x000080, 0x000080, 0, 10),
    "port": ("port", 0x000000, 0x000000, 0, 12),
    "die": (None, None, 0x000000, 2, None),
    "text": (None, None, 0x000000, 0, None),
}
# The trunk and spine names stand for both a wire class and a repeater kind.
cell_layers = {"trunk": "trunk_cell", "spine": "spine_cell"}
legend = ["trunk", "spine", "leaf", "port", "root", "trunk_cell", "htree", "spine_cell", "delay",
          "sram", "gate", "subtree", "load", "other", "register", "macro"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}
used = set()

# RECORDS
with open(source) as lines:
    die = next(lines).split()
    x_min, y_min, x_max, y_max, dbu = (int(value) for value in die[1:6])
    scale = 1000 / dbu
    pixel = (x_max - x_min) * scale / (image_width - 2 * margin)

    def point(x, y):
        return pya.Point(int(int(x) * scale), int(int(y) * scale))

    def marker(name, centre):
        half = max(1, int(styles[name][4] * pixel / 2))
        top.shapes(layers[name]).insert(
            pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        used.add(name)

    top.shapes(layers["die"]).insert(pya.Box(point(x_min, y_min), point(x_max, y_max)))
    for line in lines:
        record, *fields = line.split()
        if record == "macro":
            top.shapes(layers["macro"]).insert(pya.Box(point(*fields[1:3]), point(*fields[3:5])))
            used.add("macro")
        elif record == "port":
            marker("port", point(*fields[1:3]))
        elif record == "cell":
            x0, y0, x1, y1 = (int(value) for value in fields[2:6])
            marker(cell_layers.get(fields[0], fields[0]), point((x0 + x1) // 2, (y0 + y1) // 2))
        elif record == "register":
            marker("register", point(*fields))
        elif record == "wire":
            top.shapes(layers[fields[0]]).insert(pya.Edge(point(*fields[2:4]), point(*fields[4:6])))
            used.add(fields[0])
        else:
            raise ValueError(f"{source}: unknown record '{record}'")

# LEGEND
# One row below the die, with the kinds present in this level only.
row = int(y_min * scale - legend_height * pixel / 2)
x = int(x_min * scale)
for name in legend:
    if name not in used:
        continue
    label, fill, frame, width, size = styles[name]
    if size is None and fill is None:
        top.shapes(layers[name]).insert(pya.Edge(x, row, x + int(24 * pixel), row))
        x += int(30 * pixel)
    else:
        side = int(max(size or 12, 8) * pixel)
        top.shapes(layers[name]).insert(pya.Box(x, row - side // 2, x + side, row + side // 2))
        x += side + int(6 * pixel)
    text = pya.Text(label, pya.Trans(pya.Point(x, row)))
    text.valign = pya.Text.VAlignCenter
    top.shapes(layers["text"]).insert(text)
    x += int((len(label) * 8 + 24) * pixel)

# IMAGE
# The view draws the last layer of its list on top.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-point-mode", "false")
view.clear_layers()
for number, (label, fill, frame, width, size) in enumerate(styles.values(), start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.width = width
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = int(((y_max - y_min) * scale) / pixel) + legend_height + 2 * margin
view.zoom_box(pya.DBox(
    (x_min * scale - margin * pixel) * layout.dbu,
    (y_min * scale - (legend_height + margin) * pixel) * layout.dbu,
    (x_max * scale + margin * pixel) * layout.dbu,
    (y_max * scale + margin * pixel) * layout.dbu))
view.save_image(target, image_width, height)
print(f"wrote {target}")
