#!/usr/bin/env python3
"""Worst static IR drop at the sensor's supply pins, from sign-off's IR files."""

import argparse
import csv
import os
import re
import sys

VOLTAGE = {"voltage": 1.0, "voltage_v": 1.0, "v": 1.0, "volt": 1.0, "volts": 1.0,
           "voltage_mv": 1e-3, "mv": 1e-3}
INSTANCE = ("instance", "inst", "instance_name", "cell", "owner")
PIN = ("pin", "pin_name", "terminal", "term", "mterm")
NODE = ("node", "name", "object", "item", "id")
KIND = ("type", "kind", "what")
LAYER = ("layer", "metal")
SCALE = {"": 1.0, "um": 1.0, "nm": 1e-3}
POINTS = (("x", "y"), ("x_location", "y_location"), ("xc", "yc"), ("x_center", "y_center"),
          ("x1", "y1"), ("x2", "y2"), ("x0", "y0"), ("xmin", "ymin"), ("xmax", "ymax"),
          ("llx", "lly"), ("urx", "ury"))


class Unreadable(Exception):
    pass


def key(text):
    return re.sub(r"[^a-z0-9]+", "_", text.strip().lower()).strip("_")


def find(columns, names):
    for name in names:
        if name in columns:
            return columns[name]
    return None


def read_table(path):
    """Comment lines, header and rows of one voltage file."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    comments = []
    rows = []
    header = None
    with open(path, newline="") as handle:
        for fields in csv.reader(handle):
            if not fields or not "".join(fields).strip():
                continue
            if fields[0].lstrip().startswith("#"):
                comments.append(",".join(fields))
            elif header is None:
                header = fields
            else:
                rows.append(fields)
    if header is None or not rows:
        raise Unreadable(f"{path} has no header or no rows")
    return comments, header, rows


def layout_columns(header, path):
    columns = {key(name): index for index, name in enumerate(header)}
    layout = {"voltage": None, "points": []}
    for name, scale in VOLTAGE.items():
        if name in columns:
            layout["voltage"] = (columns[name], scale)
            break
    if layout["voltage"] is None:
        raise Unreadable(f"{path}: no voltage column in {header}")
    for x_name, y_name in POINTS:
        for unit, scale in SCALE.items():
            suffix = f"_{unit}" if unit else ""
            if x_name + suffix in columns and y_name + suffix in columns:
                layout["points"].append((columns[x_name + suffix], columns[y_name + suffix], scale))
    layout["instance"] = find(columns, INSTANCE)
    layout["pin"] = find(columns, PIN)
    layout["node"] = find(columns, NODE)
    layout["kind"] = find(columns, KIND)
    layout["layer"] = find(columns, LAYER)
    return layout


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: cannot read '{text}' in row {line}") from None


def sensor_box(def_path, lef_path, instance):
    """Sensor box in um from the DEF placement and the LEF size."""
    for path in (def_path, lef_path):
        if not path or not os.path.isfile(path):
            raise Unreadable(f"no file {path} for the sensor's box")
    with open(lef_path) as handle:
        size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
    if not size:
        raise Unreadable(f"{lef_path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    place = re.search(r"-\s+" + re.escape(instance) + r"\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not units or not place:
        raise Unreadable(f"{def_path}: no units or no placement of {instance}")
    dbu = float(units.group(1))
    x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(point, box, margin=1e-3):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def sensor_rows(rows, layout, instance, box, path):
    """Indices of the rows that are the sensor's supply pins, and how they were found."""
    by_name = []
    for index, fields in enumerate(rows):
        names = []
        if layout["instance"] is not None:
            names.append(fields[layout["instance"]].strip())
        if layout["node"] is not None:
            names.append(re.split(r"[/:]", fields[layout["node"]].strip())[0])
        if instance in names:
            by_name.append(index)
    if by_name:
        return by_name, f"by instance name {instance}"
    if box is None or not layout["points"]:
        raise Unreadable(f"{path}: no row names {instance}, and no sensor box or coordinates to find its pins by")
    by_place = []
    for index, fields in enumerate(rows):
        if layout["kind"] is not None and "pin" not in fields[layout["kind"]].lower():
            continue
        points = [(number(fields[x], path, index + 1) * scale, number(fields[y], path, index + 1) * scale)
                  for x, y, scale in layout["points"]]
        if all(inside(point, box) for point in points):
            by_place.append(index)
    how = "pin rows" if layout["kind"] is not None else "rows"
    if not by_place:
        raise Unreadable(f"{path}: no {how} inside the sensor's box {box}")
    return by_place, f"by place, {how} inside the sensor's box"


def supply_from(comments, given):
    if given is not None:
        return given, "given"
    for comment in comments:
        found = re.search(r"supply\s*[=:]?\s*([0-9.]+)\s*(m?V)?", comment, re.IGNORECASE)
        if found:
            value = float(found.group(1))
            return (value / 1000.0 if (found.group(2) or "").lower() == "mv" else value), "from the file"
    return 0.7, "typical corner, assumed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to find the sensor by place")
    parser.add_argument("--lef", help="the sensor's LEF")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--supply", type=float, help="supply in V (default: the file's, else 0.7)")
    parser.add_argument("--limit", type=float, default=1.5, help="limit in percent of the supply")
    parser.add_argument("--fault-copy", help="write copies with the sensor pins moved by --fault-mv here")
    parser.add_argument("--fault-mv", type=float, default=30.0)
    args = parser.parse_args()

    try:
        box = None
        if args.def_path and args.lef:
            try:
                box = sensor_box(args.def_path, args.lef, args.instance)
            except Unreadable as problem:
                print(f"ir_sensor: note: {problem}")
        results = {}
        for net, sign in (("VDD", -1.0), ("VSS", 1.0)):
            path = os.path.join(args.dir, f"{net}.voltage.csv")
            comments, header, rows = read_table(path)
            layout = layout_columns(header, path)
            picked, how = sensor_rows(rows, layout, args.instance, box, path)
            column, scale = layout["voltage"]
            if args.fault_copy:
                os.makedirs(args.fault_copy, exist_ok=True)
                for index in picked:
                    value = number(rows[index][column], path, index + 1) * scale + sign * args.fault_mv * 1e-3
                    rows[index][column] = f"{value / scale:.6g}"
                with open(os.path.join(args.fault_copy, f"{net}.voltage.csv"), "w", newline="") as handle:
                    for comment in comments:
                        handle.write(comment + "\n")
                    writer = csv.writer(handle)
                    writer.writerow(header)
                    writer.writerows(rows)
                print(f"ir_sensor: {net}: {len(picked)} sensor rows moved by {args.fault_mv:g} mV ({how})")
                continue
            supply, source = supply_from(comments, args.supply)
            voltages = [number(rows[index][column], path, index + 1) * scale for index in picked]
            drop = max(supply - value for value in voltages) if net == "VDD" else max(voltages)
            results[net] = (drop, supply, source, len(picked), how, len(rows))
        if args.fault_copy:
            return 0
    except Unreadable as problem:
        print(f"CHECK ir_sensor FAIL cannot judge: {problem}")
        return 1

    ok = True
    parts = []
    for net, (drop, supply, source, count, how, total) in results.items():
        percent = 100.0 * drop / supply
        ok = ok and percent <= args.limit
        word = "drop" if net == "VDD" else "rise"
        parts.append(f"{net} {word} {1000 * drop:.2f} mV ({percent:.2f}% of {supply:g} V, {source}) "
                     f"at {count} sensor rows of {total}, found {how}")
    print(f"CHECK ir_sensor {'PASS' if ok else 'FAIL'} {'; '.join(parts)}; limit {args.limit:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
