#!/usr/bin/env python3
"""Power density map of a routed layout from the power of each instance, with the sensor's bins."""

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

MW_PER_MM2 = 1e9  # W per um2 to mW per mm2
SENSOR = "volt_temp_sensor"

# Colour ramp from low to high (viridis)
RAMP = ["#440154", "#482878", "#3e4989", "#31688e", "#26828e", "#1f9e89", "#35b779", "#6ece58", "#b5de2b", "#fde725"]
LEVELS = 32


def fail(message):
    print(f"hotspot_map: {message}")
    sys.exit(1)


def read_instances(path):
    header = {}
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                fields = line[1:].split()
                if fields and fields[0] in ("core", "die"):
                    header[fields[0]] = tuple(float(value) for value in fields[1:5])
                elif fields and fields[0] == "design":
                    header["design_w"] = float(fields[fields.index("total") + 1])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                fail(f"{path}: cannot read row {number}")
            try:
                box = tuple(float(value) for value in fields[3:7])
                power = tuple(float(value) for value in fields[7:11])
            except ValueError:
                fail(f"{path}: cannot read row {number}")
            rows.append(dict(name=fields[0].replace("\\", ""), master=fields[1], kind=fields[2], box=box,
                             internal=power[0], switching=power[1], leakage=power[2], total=power[3]))
    for key in ("core", "die", "design_w"):
        if key not in header:
            fail(f"{path}: no {key} line")
    if not rows:
        fail(f"{path}: no instances")
    return header, rows


def unit_of(name):
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if name.startswith("clkbuf"):
        return "clock tree"
    return "no unit in the name"


class Grid:
    def __init__(self, core, bin_um):
        self.x0, self.y0, self.x1, self.y1 = core
        width, height = self.x1 - self.x0, self.y1 - self.y0
        self.columns = max(1, int(round(width / bin_um)))
        self.rows = max(1, int(round(height / bin_um)))
        self.width = width / self.columns
        self.height = height / self.rows
        self.area = self.width * self.height

    def empty(self):
        return np.zeros((self.rows, self.columns))

    def pieces(self, box):
        """Bins under a box, each with the share of the box's area that lies in it."""
        x0, y0, x1, y1 = box
        area = (x1 - x0) * (y1 - y0)
        first_column = max(0, int(math.floor((x0 - self.x0) / self.width)))
        last_column = min(self.columns - 1, int(math.floor((x1 - self.x0) / self.width - 1e-9)))
        first_row = max(0, int(math.floor((y0 - self.y0) / self.height)))
        last_row = min(self.rows - 1, int(math.floor((y1 - self.y0) / self.height - 1e-9)))
        found = []
        for row in range(first_row, last_row + 1):
            bottom = max(y0, self.y0 + row * self.height)
            top = min(y1, self.y0 + (row + 1) * self.height)
            for column in range(first_column, last_column + 1):
                left = max(x0, self.x0 + column * self.width)
                right = min(x1, self.x0 + (column + 1) * self.width)
                if right > left and top > bottom:
                    found.append((row, column, (right - left) * (top - bottom) / area if area > 0 else 1.0))
        return found

    def add(self, grid, box, value):
        pieces = self.pieces(box)
        for row, column, share in pieces:
            grid[row, column] += value * share
        return sum(share for _, _, share in pieces)

    def box(self, row, column):
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def touching(self, box):
        return {(row, column) for row, column, _ in self.pieces(box)}


def inside(box, outer, margin=1e-3):
    return (box[0] >= outer[0] - margin and box[1] >= outer[1] - margin and
            box[2] <= outer[2] + margin and box[3] <= outer[3] + margin)


def grow(box, distance):
    return (box[0] - distance, box[1] - distance, box[2] + distance, box[3] + distance)


parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True)
parser.add_argument("--activity-report", required=True)
parser.add_argument("--annotation", required=True)
parser.add_argument("--bin-um", type=float, default=10.0)
parser.add_argument("--keepout-um", type=float, default=3.0)
parser.add_argument("--ring-um", type=float, default=10.0)
parser.add_argument("--macro-mw", nargs="+", required=True, help="MASTER=mW, spread over each instance")
parser.add_argument("--max-sum-error-pct", type=float, default=0.5)
parser.add_argument("--run", default="hotspot")
parser.add_argument("--out-dir", required=True)
arguments = parser.parse_args()

figures = {}
for item in arguments.macro_mw:
    master, _, value = item.partition("=")
    try:
        figures[master] = float(value) * 1e-3
    except ValueError:
        fail(f"cannot read the macro figure {item}")

header, instances = read_instances(arguments.instances)
for path in (arguments.activity_report, arguments.annotation):
    if not os.path.isfile(path):
        fail(f"no file {path}")
activity_lines = [line.rstrip() for line in open(arguments.activity_report) if not line.startswith("#")]
annotation_lines = [line.rstrip() for line in open(arguments.annotation) if not line.startswith("#")]
annotated = [line for line in annotation_lines if line.startswith("pins ")]
if not annotated:
    fail(f"{arguments.annotation}: no pin count")

# Sanity of the instance table
cells = [item for item in instances if item["kind"] == "cell"]
macros = [item for item in instances if item["kind"] == "macro"]
sensors = [item for item in macros if item["master"] == SENSOR]
if len(sensors) != 1:
    fail(f"{len(sensors)} instances of {SENSOR}, where one is placed")
sensor = sensors[0]
unknown = sorted({item["master"] for item in macros} - set(figures))
if unknown:
    fail(f"no figure for the macros {' '.join(unknown)}")
absent = sorted(set(figures) - {item["master"] for item in macros})
if absent:
    fail(f"no instance of {' '.join(absent)} in the layout")
cell_w = sum(item["total"] for item in cells)
macro_liberty_w = sum(item["total"] for item in macros)
if cell_w <= 0:
    fail("the cells draw no power")
listed_w = cell_w + macro_liberty_w
if abs(listed_w - header["design_w"]) > arguments.max_sum_error_pct / 100 * header["design_w"]:
    fail(f"the instances add up to {listed_w * 1e3:.3f} mW, the design to {header['design_w'] * 1e3:.3f} mW")
core = header["core"]
outside = [item["name"] for item in instances if item["total"] > 0 and not inside(item["box"], core)]
if outside:
    fail(f"{len(outside)} instances with power lie outside the core, first {outside[0]}")

# Maps in W per bin
grid = Grid(core, arguments.bin_um)
cell_map = grid.empty()
macro_map = grid.empty()
liberty_map = grid.empty()
for item in cells:
    if item["total"] > 0:
        grid.add(cell_map, item["box"], item["total"])
for item in macros:
    grid.add(macro_map, item["box"], figures[item["master"]])
    # The sensor has no power in its Liberty, so it keeps its figure in the Liberty map too.
    value = figures[SENSOR] if item["master"] == SENSOR else item["total"]
    grid.add(liberty_map, item["box"], value)
macro_w = sum(figures[item["master"]] for item in macros)
for name, values, expected in (("cell", cell_map, cell_w), ("macro", macro_map, macro_w)):
    if abs(values.sum() - expected) > 1e-9 * max(1.0, expected) + 1e-12:
        fail(f"the {name} map holds {values.sum():.6e} W of {expected:.6e} W")

total_map = cell_map + macro_map
total_liberty = cell_map + liberty_map
core_area = (core[2] - core[0]) * (core[3] - core[1])


def density(values):
    return values / grid.area * MW_PER_MM2


def region_stats(values, bins):
    total = sum(values[row, column] for row, column in bins)
    return total / (len(bins) * grid.area) * MW_PER_MM2, max(values[row, column] for row, column in bins) / grid.area * MW_PER_MM2


def peak(values):
    row, column = np.unravel_index(int(np.argmax(values)), values.shape)
    return int(row), int(column), values[row, column] / grid.area * MW_PER_MM2


def units_in(row, column):
    box = grid.box(row, column)
    by_unit = {}
    for item in cells:
        if item["total"] <= 0:
            continue
        for piece_row, piece_column, share in grid.pieces(item["box"]):
            if (piece_row, piece_column) == (row, column):
                unit = unit_of(item["name"])
                by_unit[unit] = by_unit.get(unit, 0.0) + item["total"] * share
    total = sum(by_unit.values())
    named = {unit: value for unit, value in by_unit.items() if unit not in ("no unit in the name", "clock tree")}
    ranked = sorted(by_unit.items(), key=lambda pair: -pair[1])
    return box, total, ranked, named


sensor_box = sensor["box"]
keepout = grow(sensor_box, arguments.keepout_um)
under = grid.touching(keepout)
ring = grid.touching(grow(keepout, arguments.ring_um)) - under
if not under or not ring:
    fail("no bins under the sensor or around it")

maps = [("cells and macros", total_map), ("cells only", cell_map), ("cells, macros at Liberty", total_liberty)]
results = {}
for label, values in maps:
    mean = values.sum() / core_area * MW_PER_MM2
    row, column, top = peak(values)
    under_mean, under_max = region_stats(values, under)
    ring_mean, ring_max = region_stats(values, ring)
    results[label] = dict(mean=mean, peak=top, at=(row, column), under=(under_mean, under_max),
                          ring=(ring_mean, ring_max))

# Table
core_width, core_height = core[2] - core[0], core[3] - core[1]
centre = ((sensor_box[0] + sensor_box[2]) / 2, (sensor_box[1] + sensor_box[3]) / 2)


def ratio_row(title, value, mean, top):
    return (title, f"{value:,.0f}", f"{value / top:.2f}", f"{value / mean:.2f}")


lines = [f".. Generated by scripts/hotspot_map.py from {arguments.instances}", ""]
lines.append(f"Bins: {grid.columns} x {grid.rows} over the core of {core_width:.2f} x {core_height:.2f} um, "
             f"each {grid.width:.3f} x {grid.height:.3f} um ({grid.area:.1f} um2).")
lines.append(f"Power: cells {cell_w * 1e3:.2f} mW at the typical corner; macros {macro_w * 1e3:.2f} mW by their "
             f"figures ({macro_liberty_w * 1e3:.2f} mW by their Liberty, the sensor none).")
lines.append(f"Sensor: {sensor['name']} at ({sensor_box[0]:.2f}, {sensor_box[1]:.2f}) to ({sensor_box[2]:.2f}, "
             f"{sensor_box[3]:.2f}) um, centre at {100 * (centre[0] - core[0]) / core_width:.1f}% of the core's width "
             f"and {100 * (centre[1] - core[1]) / core_height:.1f}% of its height; keep-out {arguments.keepout_um:g} um, "
             f"{len(under)} bins touch the keep-out and {len(ring)} more lie within {arguments.ring_um:g} um of it.")
lines += [f"Activity: {line}" for line in activity_lines]
lines += [f"Annotation: {line}" for line in annotated]
lines.append("")



def centre_of(row, column):
    x0, y0, x1, y1 = grid.box(row, column)
    return f"({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f})"


rows = []
for label in ("cells and macros", "cells only"):
    result = results[label]
    mean, top = result["mean"], result["peak"]
    rows.append((f"{label}: mean over the core", f"{mean:,.0f}", f"{mean / top:.2f}", "1.00"))
    rows.append((f"{label}: peak bin at {centre_of(*result['at'])}", f"{top:,.0f}", "1.00", f"{top / mean:.2f}"))
    rows.append(ratio_row(f"{label}: bins under the sensor and keep-out, mean", result["under"][0], mean, top))
    rows.append(ratio_row(f"{label}: bins under the sensor and keep-out, highest", result["under"][1], mean, top))
    rows.append(ratio_row(f"{label}: ring of bins within {arguments.ring_um:g} um, mean", result["ring"][0], mean, top))
    rows.append(ratio_row(f"{label}: ring of bins within {arguments.ring_um:g} um, highest", result["ring"][1], mean, top))
result = results["cells, macros at Liberty"]
mean, top = result["mean"], result["peak"]
rows.append(("macros at Liberty: mean over the core", f"{mean:,.0f}", f"{mean / top:.2f}", "1.00"))
rows.append((f"macros at Liberty: peak bin at {centre_of(*result['at'])}", f"{top:,.0f}", "1.00", f"{top / mean:.2f}"))
rows.append(ratio_row("macros at Liberty: bins under the sensor and keep-out, mean", result["under"][0], mean, top))
rows.append(ratio_row(f"macros at Liberty: ring of bins within {arguments.ring_um:g} um, mean", result["ring"][0], mean, top))

heads = ("Map and place", "mW/mm2", "of peak", "of mean")
widths = [max(len(heads[index]), *(len(row[index]) for row in rows)) for index in range(4)]
rule = "  ".join("=" * width for width in widths)
lines.append(rule)
lines.append("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
lines.append(rule)
for row in rows:
    lines.append("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
lines.append(rule)
lines.append("")

# The highest bins and the units that their instance names give
for label, values in (("cells and macros", total_map), ("cells only", cell_map)):
    lines.append(f"Highest bins of {label}:")
    lines.append("")
    for rank, flat in enumerate(np.argsort(values, axis=None)[::-1][:3], 1):
        row, column = np.unravel_index(int(flat), values.shape)
        box, total, ranked, named = units_in(row, column)
        share = ", ".join(f"{unit} {100 * value / total:.0f}%" for unit, value in ranked[:4]) if total > 0 else "no cells"
        named_share = ""
        if named:
            unit, value = max(named.items(), key=lambda pair: pair[1])
            named_share = f"; of the cells named by unit, {unit} {100 * value / sum(named.values()):.0f}%"
        parts = ""
        if values is total_map:
            parts = (f" (macros {macro_map[row, column] / grid.area * MW_PER_MM2:,.0f}, "
                     f"cells {cell_map[row, column] / grid.area * MW_PER_MM2:,.0f})")
        lines.append(f"{rank}. x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um: "
                     f"{values[row, column] / grid.area * MW_PER_MM2:,.0f} mW/mm2{parts}; "
                     f"cells by instance name: {share}{named_share}")
    lines.append("")
with open(os.path.join(arguments.out_dir, "table.rst"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[2:]))

# Map file
with open(os.path.join(arguments.out_dir, "map.csv"), "w") as handle:
    handle.write(f"# Generated by scripts/hotspot_map.py from {arguments.instances}; densities in mW/mm2\n")
    handle.write("column,row,x0_um,y0_um,x1_um,y1_um,cells,macros,total,macros_liberty\n")
    for row in range(grid.rows):
        for column in range(grid.columns):
            x0, y0, x1, y1 = grid.box(row, column)
            handle.write(f"{column},{row},{x0:.3f},{y0:.3f},{x1:.3f},{y1:.3f},"
                         f"{density(cell_map)[row, column]:.1f},{density(macro_map)[row, column]:.1f},"
                         f"{density(total_map)[row, column]:.1f},{density(liberty_map)[row, column]:.1f}\n")

# Picture
def ramp(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = int(math.floor(position))
    high = min(low + 1, len(RAMP) - 1)
    weight = position - low
    channels = []
    for shift in (16, 8, 0):
        a = (int(RAMP[low][1:], 16) >> shift) & 255
        b = (int(RAMP[high][1:], 16) >> shift) & 255
        channels.append(int(round(a + (b - a) * weight)))
    return "#%02x%02x%02x" % tuple(channels)


picture = db.Layout()
picture.dbu = 0.001
top_cell = picture.create_cell("hotspot")
styles = []
generator = db.TextGenerator.default_generator()


def new_layer(fill, frame, pattern=0, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, pattern, width))
    return index


def to_int(box):
    return db.DBox(*box).to_itype(picture.dbu)


def text(layer, string, x, y, size, anchor="left"):
    region = generator.text(string, picture.dbu)
    bound = region.bbox()
    region = region.transformed(db.ICplxTrans(size / (bound.height() * picture.dbu)))
    bound = region.bbox()
    shift = {"left": -bound.left, "center": -bound.center().x, "right": -bound.right}[anchor]
    region.move(shift, -bound.bottom)
    region.move(int(round(x / picture.dbu)), int(round(y / picture.dbu)))
    top_cell.shapes(layer).insert(region)


levels = [new_layer(ramp((level + 0.5) / LEVELS), ramp((level + 0.5) / LEVELS)) for level in range(LEVELS)]
ink = new_layer("#202020", "#202020")
core_frame = new_layer("#000000", "#000000", pattern=1, width=2)
macro_frame = new_layer("#ffffff", "#ffffff", pattern=1, width=1)
keepout_frame = new_layer("#ff8c00", "#ff8c00", pattern=1, width=2)
sensor_frame = new_layer("#ff1f1f", "#ff1f1f", pattern=1, width=3)
bin_frame = new_layer("#d0d0d0", "#d0d0d0", pattern=1, width=1)
peak_frame = new_layer("#ff00ff", "#ff00ff", pattern=1, width=3)

die = header["die"]
gap = 30.0
size = 5.0
panels = [("cells, and macros at their figures", total_map, results["cells and macros"]),
          ("cells only", cell_map, results["cells only"])]
for index, (title, values, result) in enumerate(panels):
    offset = index * (die[2] - die[0] + gap)

    def moved(box):
        return (box[0] + offset, box[1], box[2] + offset, box[3])

    top = result["peak"]
    for row in range(grid.rows):
        for column in range(grid.columns):
            value = values[row, column] / grid.area * MW_PER_MM2
            level = min(LEVELS - 1, int(value / top * LEVELS)) if top > 0 else 0
            top_cell.shapes(levels[level]).insert(to_int(moved(grid.box(row, column))))
    for row, column in under | ring:
        top_cell.shapes(bin_frame).insert(to_int(moved(grid.box(row, column))))
    top_cell.shapes(core_frame).insert(to_int(moved(core)))
    for item in macros:
        if item["master"] != SENSOR:
            top_cell.shapes(macro_frame).insert(to_int(moved(item["box"])))
    top_cell.shapes(keepout_frame).insert(to_int(moved(keepout)))
    top_cell.shapes(sensor_frame).insert(to_int(moved(sensor_box)))
    top_cell.shapes(peak_frame).insert(to_int(moved(grid.box(*result["at"]))))
    text(ink, title, core[0] + offset, core[3] + 3.0, size)

    # Colour scale under the panel
    bar_y = die[1] - 16.0
    bar_width = (core[2] - core[0]) / LEVELS
    for level in range(LEVELS):
        left = core[0] + offset + level * bar_width
        top_cell.shapes(levels[level]).insert(to_int((left, bar_y, left + bar_width, bar_y + 6.0)))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = core[0] + offset + fraction * (core[2] - core[0])
        text(ink, f"{fraction * top:,.0f}", x, bar_y - 2.0 - size, size * 0.8, anchor="center")
    text(ink, "mW/mm2", core[2] + offset + 3.0, bar_y, size * 0.8)

captions = [f"Run {arguments.run}: power density in bins of {grid.width:.2f} x {grid.height:.2f} um at the typical corner, "
            f"with the workload's activity (drawn by scripts/hotspot_map.py)",
            f"Sensor red, keep-out orange, the bins under them and within {arguments.ring_um:g} um grey, "
            f"peak bin magenta, macros white"]
for number, caption in enumerate(captions):
    text(ink, caption, core[0], die[3] + 19.0 - 7.0 * number, size * 0.85)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = db.DBox(die[0] - 8.0, die[1] - 34.0, 2 * (die[2] - die[0]) + gap + 30.0, die[3] + 28.0)
width_px = 1600
height_px = int(round(width_px * area.height() / area.width()))
out = os.path.join(arguments.out_dir, "hotspot.png")
view.save_image_with_options(out, width_px, height_px, 0, 1, 0, area, False)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    fail(f"no picture written to {out}")
print(f"hotspot_map: wrote {out}, {width_px} x {height_px} px, and table.rst and map.csv")
