# Floorplan picture of a placed or routed DEF, run in KLayout (-rd layout_def, lefs, unit_map, out)

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 800
MARGIN = 14.0
TEXT = 4.0

STORES = [
    ("fakeram7_128x64", "line buffer", "#6baed6", "#08519c"),
    ("fakeram_32x46", "left store", "#74c476", "#006d2c"),
    ("fakeregfile_32x46", "edge store", "#fd8d3c", "#a63603"),
    ("fakeram7_256x32", "prediction buffer", "#9e9ac8", "#54278f"),
]

UNITS = [
    ("sequencer", "sequencer", "#1b9e77"),
    ("neighbor_stores", "writeback, stores", "#7570b3"),
    ("edge_prep", "edge preparation", "#e6ab02"),
    ("lane_array", "lanes, crossbar", "#e7298a"),
    ("edge_store", "lanes, crossbar", "#e7298a"),
    ("filter_intra", "filter intra", "#66a61e"),
    ("output_writer", "output writer", "#a6761d"),
    ("apb", "APB", "#d95f02"),
    ("sensor_interface", "sensor interface", "#1f78b4"),
    ("clock_tree", "clock tree", "#303030"),
    ("top", "other", "#999999"),
]

PIN_GROUPS = [
    (("desc_",), "descriptors", "#1f78b4"),
    (("wb_",), "writeback", "#33a02c"),
    (("pix_",), "pixels", "#e31a1c"),
    (("apb_",), "APB", "#ff7f00"),
    (("clk", "pclk", "sens_clk", "rst_n", "presetn", "sens_rst_n"), "clocks, resets", "#6a3d9a"),
    (("scan_",), "scan", "#b15928"),
]


def fail(message):
    print("floorplan_picture: " + message)
    sys.exit(1)


for name in ("layout_def", "lefs", "unit_map", "out"):
    if name not in globals():
        fail("-rd %s=... is missing" % name)

# Layout without signal wires
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = True
config.produce_pin_names = True
config.produce_blockages = True
config.produce_inst_names = True
layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
dbu = layout.dbu


def layer_shapes(name):
    found = []
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            found += list(top.shapes(index).each())
    return found


outline = layer_shapes("OUTLINE")
if not outline:
    fail("no die area in %s" % layout_def)
die = outline[0].dbbox()

# Macros and sensor
macros = {master: [] for master, _, _, _ in STORES}
sensor = None
for inst in top.each_inst():
    master = inst.cell.name
    if master in macros:
        macros[master].append(inst.dbbox())
    elif master == "volt_temp_sensor":
        sensor = inst.dbbox()
for master, store, _, _ in STORES:
    if not macros[master]:
        fail("no %s macro for the %s" % (master, store))
if sensor is None:
    fail("no volt_temp_sensor instance")

# Every cell by unit, and the plan's regions, from the layout tool's unit map
unit_cells = {unit: [] for unit, _, _ in UNITS}
plan = {}
with open(unit_map) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "region":
            plan.setdefault(words[1], []).append(db.DBox(*map(float, words[2:6])))
        elif words[0] == "cell" and words[1] in unit_cells:
            unit_cells[words[1]].append(db.DBox(*map(float, words[2:6])))
        else:
            fail("unknown line in %s: %s" % (unit_map, line.strip()))
for unit in ("sequencer", "edge_prep", "lane_array", "filter_intra", "output_writer", "neighbor_stores"):
    if not unit_cells[unit]:
        fail("no cells of %s in %s" % (unit, unit_map))
if not plan:
    fail("no regions in %s" % unit_map)

# The sensor's keep-out is the placement blockage around it
keepout = [shape.dbbox() for shape in layer_shapes("PLACEMENT_BLK")]
keepout = [box for box in keepout if box.contains(sensor.center())]
if not keepout:
    fail("no placement blockage around the sensor")
keepout = keepout[0]

# Picture
picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("floorplan")
styles = []


def new_layer(fill, frame, pattern=0, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern, width))
    return index


def to_int(box):
    return box.to_itype(dbu)


text_jobs = []


def add_text(text, x, y, color="#202020", anchor="center", vertical=False, inside=True):
    text_jobs.append((text, x, y, color, anchor, vertical, inside))


add_text("sensor, 3 um keep-out", keepout.center().x, keepout.bottom - TEXT * 0.9)

straps = new_layer("#ececec", "#e0e0e0")
for name in ("M8", "M9"):
    for shape in layer_shapes(name):
        cell.shapes(straps).insert(shape.polygon)

frame = new_layer("#ffffff", "#303030", pattern=1, width=2)
cell.shapes(frame).insert(to_int(die))

# Cells by unit, the plan's regions as frames, a label on each region
layers = {}
for unit, label, color in UNITS:
    if label not in layers:
        layers[label] = new_layer(color, color)
    for box in unit_cells[unit]:
        cell.shapes(layers[label]).insert(to_int(box))
    if unit_cells[unit]:
        print("unit %-17s %6d cells" % (unit, len(unit_cells[unit])))
frames = new_layer("#ffffff", "#202020", pattern=1, width=1)
labels = {unit: label for unit, label, _ in UNITS}
for region, boxes in plan.items():
    for box in boxes:
        cell.shapes(frames).insert(to_int(box))
    if sum(box.area() for box in boxes) < 150:
        continue
    largest = max(boxes, key=lambda box: box.area())
    add_text(labels.get(region, region), largest.center().x, largest.center().y, color="#202020")

# Macros by store
for master, store, fill, edge in STORES:
    layer = new_layer(fill, edge)
    bound = db.DBox()
    for box in macros[master]:
        cell.shapes(layer).insert(to_int(box))
        bound += box
    label = "%s (%d)" % (store, len(macros[master]))
    if len(label) * TEXT * 0.8 > bound.width():
        add_text(label, bound.left - 1.5, bound.center().y, anchor="right")
    else:
        add_text(label, bound.center().x, bound.center().y)

# Sensor and keep-out
ring = new_layer("#e31a1c", "#e31a1c", pattern=2)
cell.shapes(ring).insert(db.Region(to_int(keepout)) - db.Region(to_int(sensor)))
ring_edge = new_layer("#ffffff", "#b00000", pattern=1, width=2)
cell.shapes(ring_edge).insert(to_int(keepout))
sensor_layer = new_layer("#e31a1c", "#67000d")
cell.shapes(sensor_layer).insert(to_int(sensor))

# Pins by edge
tick = 3.0
half = 0.5
pin_layers = {}
spans = {}
for prefixes, label, color in PIN_GROUPS:
    pin_layers[label] = new_layer(color, color)
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        pin = shape.text_string
        group = None
        for prefixes, label, _ in PIN_GROUPS:
            if pin in prefixes or any(pin.startswith(prefix) for prefix in prefixes if prefix.endswith("_")):
                group = label
                break
        if group is None:
            continue
        point = shape.dtext.trans.disp
        if abs(point.x - die.left) < 0.5:
            edge, mark = "west", db.DBox(die.left - tick, point.y - half, die.left, point.y + half)
        elif abs(point.x - die.right) < 0.5:
            edge, mark = "east", db.DBox(die.right, point.y - half, die.right + tick, point.y + half)
        elif abs(point.y - die.top) < 0.5:
            edge, mark = "north", db.DBox(point.x - half, die.top, point.x + half, die.top + tick)
        elif abs(point.y - die.bottom) < 0.5:
            edge, mark = "south", db.DBox(point.x - half, die.bottom - tick, point.x + half, die.bottom)
        else:
            continue
        cell.shapes(pin_layers[group]).insert(to_int(mark))
        spans[(group, edge)] = spans.get((group, edge), db.DBox()) + db.DBox(point, point)
if not spans:
    fail("no pins on the die edge")
colors = {label: color for _, label, color in PIN_GROUPS}
gap = tick + 1.0 + TEXT / 2
for (group, edge), span in sorted(spans.items()):
    centre = span.center()
    if edge == "west":
        add_text(group, die.left - gap, centre.y, colors[group], vertical=True, inside=False)
    elif edge == "east":
        add_text(group, die.right + gap, centre.y, colors[group], vertical=True, inside=False)
    elif edge == "north":
        add_text(group, centre.x, die.top + gap, colors[group], inside=False)
    else:
        add_text(group, centre.x, die.bottom - gap, colors[group], inside=False)

# Scale bar
bar = new_layer("#303030", "#303030")
bar_x = die.right - 50.0
bar_y = die.bottom - MARGIN + 2.0
cell.shapes(bar).insert(to_int(db.DBox(bar_x, bar_y, bar_x + 50.0, bar_y + 0.8)))
add_text("50 um", bar_x - 1.5, bar_y + 0.4, "#303030", anchor="right", inside=False)

# Labels, each on a white patch
generator = db.TextGenerator.default_generator()
halo = new_layer("#ffffff", "#ffffff")
text_layers = {}
inner = to_int(die.enlarged(db.DVector(-1.5, -1.5)))
taken = [to_int(keepout)]
for text, x, y, color, anchor, vertical, inside in text_jobs:
    if color not in text_layers:
        text_layers[color] = new_layer(color, color)
    region = generator.text(text, dbu)
    box = region.bbox()
    region = region.transformed(db.ICplxTrans(TEXT / (box.height() * dbu)))
    box = region.bbox()
    shift_x = {"center": -box.center().x, "left": -box.left, "right": -box.right}[anchor]
    region.move(shift_x, -box.center().y)
    if vertical:
        region = region.transformed(db.ICplxTrans(db.ICplxTrans.R90))
    region.move(int(round(x / dbu)), int(round(y / dbu)))
    if inside:
        box = region.bbox()
        region.move(max(0, inner.left - box.left) - max(0, box.right - inner.right),
                    max(0, inner.bottom - box.bottom) - max(0, box.top - inner.top))
        # Step a label up or down off the keep-out and the labels before it
        step = int(TEXT * 1.4 / dbu)
        for shift in (0, -step, step, -2 * step, 2 * step):
            box = region.bbox().moved(0, shift).enlarged(int(0.8 / dbu), int(0.8 / dbu))
            if inner.contains(box.center()) and not any(box.overlaps(other) for other in taken):
                region.move(0, shift)
                break
    patch = region.bbox().enlarged(int(0.8 / dbu), int(0.8 / dbu))
    taken.append(patch)
    cell.shapes(halo).insert(patch)
    cell.shapes(text_layers[color]).insert(region)

# Draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, edge, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(edge[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = die.enlarged(db.DVector(MARGIN, MARGIN))
height = int(round(WIDTH_PX * area.height() / area.width()))
view.save_image_with_options(out, WIDTH_PX, height, 0, 2, 0, area, False)
print("wrote %s, %d x %d px" % (out, WIDTH_PX, height))
