# Draws the boxes written by scripts/layout_boxes.tcl into a PNG: partitions, macros, cells by module group and the upper supply straps.
import pya

GROUPS = [
    ("loop", "#2f6fd0", {"u_loop", "u_loop_state", "u_lock_state"}),
    ("port queues", "#e8891c", {"u_cluster", "u_queue"}),
    ("assembly", "#2f9e4a", {"u_assembly", "u_symbol_control", "u_symbols"}),
    ("registers", "#a03cc8", {"u_registers", "u_register_port"}),
    ("lanes", "#2f6fd0", {"u_lanes"}),
    ("correlators", "#e8891c", {"u_correlators", "u_dump"}),
    ("carrier, NCO", "#2f9e4a", {"u_rotator", "u_nco"}),
    ("weights, LMS", "#a03cc8", {"u_weights", "u_writer", "u_snapshot"}),
]
OTHER = ("other", "#9aa3ad", set())

MACRO_LABELS = {
    "u_loop_state": "loop state",
    "u_lock_state": "lock state",
    "u_symbols": "symbol buffer",
    "u_nco": "NCO state",
    "u_weights": "weights",
}

STRAPS = ["TopMetal2", "TopMetal1", "Metal5"]
MARK_COLOR = "#000000"
MARK_LABEL = "ECO cells"
MARK_SIZE = 3  # pixels, so that single cells show at this scale
STRAP_COLOR = "#d01c1c"
STRAP_FRAME = "#f0a8a8"

# Sizes in pixels of the finished picture
CHARACTER_WIDTH = 15
MACRO_LABEL_SIZE = 9
SWATCH = 12
LEGEND_ROW = 21
MARGIN = 6

# Only the view's bitmap font has lower case letters, and its size is fixed in
# pixels: a quarter resolution at double oversampling draws it twice as large,
# while lines stay one pixel wide.
OVERSAMPLING = 2
RESOLUTION = 0.25

width = int(width)
height = int(height)

# BOXES
die = None
partitions = []
macros = []
cells = {}
straps = {}
marks = []
with open(boxes) as source:
    for line in source:
        kind, *fields = line.split()
        corners = pya.DBox(*(float(value) for value in fields[:4]))
        name = fields[4] if len(fields) > 4 else ""
        if kind == "die":
            die = corners
        elif kind == "partition":
            partitions.append((corners, name))
        elif kind == "macro":
            macros.append((corners, name))
        elif kind == "cell":
            cells.setdefault(name, []).append(corners)
        elif kind == "mark":
            marks.append(corners)
        elif kind in STRAPS:
            straps.setdefault(kind, []).append(corners)
        else:
            raise SystemExit(f"layout_picture: unknown box kind {kind}")
if die is None:
    raise SystemExit("layout_picture: no die box")


def group_of(name):
    return next((group for group in GROUPS if name in group[2]), OTHER)


order = GROUPS + [OTHER]
groups = sorted({group_of(name)[0]: group_of(name) for name in cells}.values(), key=order.index)
strap_layer = next((layer for layer in STRAPS if layer in straps), None)

# SCALE
# The legend sits in a band below the die, so the scale depends on the band's
# height; both are fixed in pixels and solved for together.
legend = [(label, color) for label, color, _ in groups]
if strap_layer:
    legend.append((strap_layer, STRAP_COLOR))
if marks:
    legend.append((MARK_LABEL, MARK_COLOR))
longest = max(len(label) for label, _ in legend) * CHARACTER_WIDTH + SWATCH + 5
columns = max(1, min(len(legend), (width - 2 * MARGIN) // longest))
rows = -(-len(legend) // columns)
band = rows * LEGEND_ROW + MARGIN
scale = max(die.width() / (width - 2 * MARGIN), die.height() / (height - 2 * MARGIN - band))
frame = pya.DBox(die.left - MARGIN * scale, die.bottom - (MARGIN + band) * scale, die.right + MARGIN * scale, die.top + MARGIN * scale)

# LAYERS
# Listed from the top down: labels over macros over cells over straps over partitions.
# The view draws its last layer on top, so the list is inserted in reverse.
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
styles = []


def layer(color, dither=0, frame_color=None, frame_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, color, dither, frame_color or color, frame_width))
    return index


text_layer = layer("#000000")
mark_layer = layer(MARK_COLOR)
outline_layer = layer("#202020", dither=1, frame_width=3)
macro_text_layer = layer("#ffffff")
macro_layer = layer("#3c3c3c", frame_color="#000000")
group_layers = {label: layer(color) for label, color, _ in groups}
strap_index = layer(STRAP_COLOR, dither=2, frame_color=STRAP_FRAME) if strap_layer else None
partition_layer = layer("#e4e4e4")
die_layer = layer("#000000", dither=1)
generator = pya.TextGenerator.default_generator()


def write(text, center, index, left=False):
    halign = pya.HAlign.HAlignLeft if left else pya.HAlign.HAlignCenter
    label = pya.DText(text, pya.DTrans(center - pya.DPoint()))
    label.halign = halign
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(index).insert(label)


def write_polygons(text, box, index):
    vertical = box.height() > box.width()
    room = (box.height() if vertical else box.width()) / scale - 6
    size = min(MACRO_LABEL_SIZE, (box.width() if vertical else box.height()) / scale - 4, room / len(text) * generator.dheight() / generator.dwidth())
    region = generator.text(text.upper(), layout.dbu, size * scale / generator.dheight())
    if vertical:
        region.transform(pya.Trans.R90)
    shift = box.center() * (1 / layout.dbu) - region.bbox().center().to_dtype(1)
    top.shapes(index).insert(region.moved(shift.to_itype(1)))


# SHAPES
top.shapes(die_layer).insert(die)
for name, cell_boxes in cells.items():
    shapes = top.shapes(group_layers[group_of(name)[0]])
    for box in cell_boxes:
        shapes.insert(box)
for box, name in partitions:
    top.shapes(partition_layer).insert(box)
    top.shapes(outline_layer).insert(box)
    write(name, box.center(), text_layer)
for box, name in macros:
    top.shapes(macro_layer).insert(box)
    write_polygons(MACRO_LABELS.get(name, name.removeprefix("u_").replace("_", " ")), box, macro_text_layer)
for box in straps.get(strap_layer, []):
    top.shapes(strap_index).insert(box)
for box in marks:
    half = MARK_SIZE / 2 * scale
    top.shapes(mark_layer).insert(pya.DBox(box.center().x - half, box.center().y - half, box.center().x + half, box.center().y + half))

# LEGEND
column_width = (width - 2 * MARGIN) / columns
start = die.center().x - (width / 2 - MARGIN) * scale
for position, (label, color) in enumerate(legend):
    row, column = divmod(position, columns)
    left = start + column * column_width * scale
    middle = die.bottom - (MARGIN + (row + 0.5) * LEGEND_ROW) * scale
    if label == strap_layer:
        for offset in (-0.3, 0, 0.3):
            y = middle + offset * SWATCH * scale
            top.shapes(strap_index).insert(pya.DBox(left, y - 0.5 * scale, left + SWATCH * scale, y + 0.5 * scale))
    elif label == MARK_LABEL:
        half = SWATCH / 2 * scale
        top.shapes(mark_layer).insert(pya.DBox(left, middle - half, left + 2 * half, middle + half))
    else:
        half = SWATCH / 2 * scale
        top.shapes(group_layers[label]).insert(pya.DBox(left, middle - half, left + 2 * half, middle + half))
    write(label, pya.DPoint(left + (SWATCH + 5) * scale, middle), text_layer, left=True)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, color, dither, frame_color, frame_width in reversed(styles):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(frame_color[1:], 16)
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(out, width, height, 1, OVERSAMPLING, RESOLUTION, frame, False)
