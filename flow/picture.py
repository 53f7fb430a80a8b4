# Run as: klayout -zz -r flow/picture.py -rd gds=GDS -rd png=PNG
import os
import re
import pya

WIDTH = 900
MARGIN = 8.0
FOOT = 22.0
BIN = 4.32
TEXT_HEIGHT = 6.0
STORES = [
    ("g_above_line", "above-line store", 0xf2a541),
    ("g_above_mode", "above mode row", 0xb07cc6),
    ("g_work", "working store", 0x5b8fd1),
    ("g_mode_map", "mode maps", 0x8e5aa8),
    ("g_left_column", "left columns", 0x3aa3a0),
]
DENSITY = [0xe6f0e3, 0xc9e1c2, 0xa6cf9c, 0x7fb873, 0x5a9a4e]
PIN_COLOR = 0xd62728
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")

# DESIGN
source = pya.Layout()
source.read(gds)
top = max(source.top_cells(), key=lambda cell: cell.bbox().area())
die = top.dbbox()

# MACROS
# The fakerams carry no layout, so each outline is taken from the size in
# the kit's LEF and placed by the instance's transformation.
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
macros = []
for inst in top.each_inst():
    master = inst.cell.name
    if not master.startswith("fakeram"):
        continue
    if master not in sizes:
        with open(os.path.join(lef_dir, master + ".lef")) as lef:
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
        sizes[master] = pya.DBox(0, 0, float(width), float(height))
    name = str(inst.property(1) or "")
    macros.append((name, inst.dcplx_trans * sizes[master]))

# CELL DENSITY
# Cell area per bin, without taps, fillers, decaps and the grid's via
# cells, so the shading shows where the logic sits.
columns = int(die.width() / BIN) + 1
rows = int(die.height() / BIN) + 1
area = [0.0] * (columns * rows)
for inst in top.each_inst():
    master = inst.cell.name
    if not CELL_NAME.search(master) or master.startswith(SKIPPED):
        continue
    box = inst.dbbox()
    centre = box.center()
    index = int(centre.y / BIN) * columns + int(centre.x / BIN)
    area[index] += box.area()

# PINS
# Signal pins are the top cell's shapes on the pin datatype of M4 to M7.
pin_boxes = []
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.layer in (40, 50, 60, 70) and info.datatype == 2:
        pin_boxes += [shape.dbbox() for shape in top.shapes(index).each()]
sides = {"west": [], "east": [], "south": [], "north": []}
for box in pin_boxes:
    centre = box.center()
    distances = {
        "west": centre.x - die.left,
        "east": die.right - centre.x,
        "south": centre.y - die.bottom,
        "north": die.top - centre.y,
    }
    sides[min(distances, key=distances.get)].append(centre)

# PICTURE LAYOUT
view = pya.LayoutView()
picture = view.cellview(view.create_layout(False)).layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
view.select_cell(cell.cell_index(), 0)
drawn = []


def layer(fill, frame=None, width=1):
    index = picture.layer(len(drawn) + 1, 0)
    drawn.append((index, fill, fill if frame is None else frame, width))
    return index


density_layers = [layer(color) for color in DENSITY]
store_layers = {key: layer(color, 0x404040) for key, _, color in STORES}
die_layer = layer(None, 0x202020, 2)
pin_layer = layer(PIN_COLOR)
label_back = layer(0xffffff, 0x808080)
text_layer = layer(0xffffff, 0xffffff)

peak = BIN * BIN
for index, value in enumerate(area):
    if value <= 0:
        continue
    level = min(len(DENSITY) - 1, int(value / peak * len(DENSITY)))
    x = (index % columns) * BIN
    y = (index // columns) * BIN
    cell.shapes(density_layers[level]).insert(pya.DBox(x, y, x + BIN, y + BIN))

groups = {}
for name, box in macros:
    key = next((key for key, _, _ in STORES if f".{key}[" in name), None)
    if key is None:
        raise RuntimeError(f"macro {name} belongs to no store")
    cell.shapes(store_layers[key]).insert(box)
    groups[key] = groups.get(key, pya.DBox()) + box

cell.shapes(die_layer).insert(die)

ALIGN = {"left": pya.HAlign.HAlignLeft, "centre": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}


def label(text, x, y, align="centre", background=True):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)), TEXT_HEIGHT, -1)
    shape.halign = ALIGN[align]
    shape.valign = pya.VAlign.VAlignCenter
    cell.shapes(text_layer).insert(shape)
    if background:
        width = 0.8 * TEXT_HEIGHT * len(text) + 4.0
        left = {"left": x - 2.0, "centre": x - width / 2, "right": x - width + 2.0}[align]
        cell.shapes(label_back).insert(pya.DBox(left, y - 0.8 * TEXT_HEIGHT, left + width, y + 0.8 * TEXT_HEIGHT))


# LABELS
for key, text, _ in STORES:
    box = groups[key]
    label(text, box.center().x, box.center().y)
label("standard cells", die.center().x, die.center().y)

# PIN SIDES
bar = 2.5
for side, points in sides.items():
    if not points:
        continue
    if side in ("west", "east"):
        low = min(point.y for point in points)
        high = max(point.y for point in points)
        x = die.left - bar if side == "west" else die.right
        cell.shapes(pin_layer).insert(pya.DBox(x, low, x + bar, high))
    else:
        low = min(point.x for point in points)
        high = max(point.x for point in points)
        y = die.bottom - bar if side == "south" else die.top
        cell.shapes(pin_layer).insert(pya.DBox(low, y, high, y + bar))

west = sides["west"]
east = sides["east"]
south = sides["south"]
if west:
    label("samples, mode records in", die.left + 3, sum(p.y for p in west) / len(west), "left")
if east:
    label("filtered samples out", die.right - 3, sum(p.y for p in east) / len(east), "right")
if south:
    # The label is longer than the stretch, so it is kept clear of the
    # picture's left edge.
    centre = (min(p.x for p in south) + max(p.x for p in south)) / 2
    label("register port, scan, clocks, resets", max(centre, 70.0), die.bottom - FOOT / 2, "centre", False)
label(f"die {die.width():.2f} x {die.height():.2f} um", die.right, die.bottom - FOOT / 2, "right", False)

# DRAWING
for index, fill, frame, width in drawn:
    props = pya.LayerPropertiesNode()
    props.source = f"{picture.get_info(index).layer}/0@1"
    if fill is None:
        props.transparent = True
        props.dither_pattern = 1
    else:
        props.fill_color = fill
        props.dither_pattern = 0
    props.frame_color = frame
    props.width = width
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
world = pya.DBox(die.left - MARGIN, die.bottom - FOOT, die.right + MARGIN, die.top + MARGIN)
height = int(round(WIDTH * world.height() / world.width()))
view.max_hier()
view.save_image_with_options(png, WIDTH, height, 0, 2, 0, world, False)
print(f"picture {png} {WIDTH} x {height}")
