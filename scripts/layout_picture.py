# Draws the boxes written by scripts/layout_boxes.tcl into a PNG: cells, macros and upper supply straps.
import pya

STYLE = {
    "die": ("#000000", 1),
    "cell": ("#7090e0", 0),
    "macro": ("#606060", 0),
    "Metal5": ("#c8a000", 0),
    "TopMetal1": ("#20a040", 0),
    "TopMetal2": ("#c03030", 0),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLE)}

# BOXES
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        if kind not in layers:
            raise SystemExit(f"layout_picture: unknown box kind {kind}")
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, (color, dither) in STYLE.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
