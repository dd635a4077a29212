#!/usr/bin/env python3
"""Check of the abstract: reserved M7 tracks free, pins equal to the block's ports."""

import argparse
import re
import sys


def read_tech_m7(path):
    """Width, minimum spacing and the spacing table rows (width, spacing) of M7, in microns."""
    width = spacing = None
    table = []
    inside = in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["LAYER", "M7"]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "M7"]:
                break
            if words[0] == "WIDTH" and not in_table and width is None:
                width = float(words[1])
            elif words[0] == "SPACING" and len(words) > 1 and re.match(r"^[0-9.]+$", words[1]):
                spacing = float(words[1])
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                table.append((float(words[1]), float(words[2])))
            if in_table and words[-1] == ";" and words[0] == "WIDTH":
                in_table = False
    if width is None or spacing is None:
        raise SystemExit("check_abstract: no WIDTH or SPACING for M7 in " + path)
    return width, spacing, table


def read_def_header(path):
    """Die area and the vertical M7 track pattern, in microns, from the DEF's header."""
    dbu = die = tracks = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                die = [numbers[0], numbers[1], numbers[2], numbers[3]]
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M7":
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    if dbu is None or die is None or tracks is None:
        raise SystemExit("check_abstract: no UNITS, DIEAREA or M7 TRACKS X in " + path)
    return dbu, die, tracks


def read_lef(path):
    """SIZE, pins as {name: (direction, use, [(layer, rect)])} and obstructions as [(layer, rule width, rect)]."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = rule_width = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "SIGNAL", []]
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                rule_width = float(words[3]) if len(words) > 3 and words[2] == "DESIGNRULEWIDTH" else None
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if pin:
                    pins[pin][2].append((layer, rect))
                elif in_obs:
                    obstructions.append((layer, rule_width, rect))
            elif in_obs and words == ["END"]:
                in_obs = False
    if size is None or not pins:
        raise SystemExit("check_abstract: no SIZE or no PIN in " + path)
    return size, pins, obstructions


def read_ports(path):
    """Ports of the netlist's module, bit by bit, as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    header = text.split(");", 1)
    if len(header) < 2:
        raise SystemExit("check_abstract: no module header in " + path)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        direction, bus, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit("check_abstract: no port declarations in " + path)
    return ports


def spacing_for(width, minimum, table):
    needed = minimum
    for row_width, row_spacing in table:
        if width >= row_width - 1e-9:
            needed = max(needed, row_spacing)
    return needed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    wire, minimum, table = read_tech_m7(args.tech)
    dbu, die, (origin, count, step) = read_def_header(args.def_file)
    size, pins, obstructions = read_lef(args.lef)
    ports = read_ports(args.netlist)
    results = []

    # Outline
    die_um = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    same = abs(size[0] - die_um[0]) < 1e-6 and abs(size[1] - die_um[1]) < 1e-6
    results.append(("outline", same, f"SIZE {size[0]:g} x {size[1]:g} um, die {die_um[0]:g} x {die_um[1]:g} um"))

    # Reserved M7 tracks
    # A shape must keep the spacing of its width, or of its rule width, from the
    # wire on every third track, which runs over the whole die.
    reserved = [(origin + index * step) / dbu for index in range(0, count, 3)]
    pitch = 3 * step / dbu
    first = origin / dbu
    shapes = [("obstruction", rule, rect) for layer, rule, rect in obstructions if layer == "M7"]
    shapes += [(f"pin {name}", None, rect) for name, (_, _, rects) in pins.items() for layer, rect in rects if layer == "M7"]
    faults = []
    for kind, rule, rect in shapes:
        width = rule if rule is not None else min(rect[2] - rect[0], rect[3] - rect[1])
        needed = spacing_for(max(width, wire), minimum, table)
        low = int((rect[0] - needed - wire / 2 - first) // pitch)
        high = int((rect[2] + needed + wire / 2 - first) // pitch) + 1
        for index in range(max(low, 0), min(high, len(reserved) - 1) + 1):
            track = reserved[index]
            gap = max(track - wire / 2 - rect[2], rect[0] - track - wire / 2)
            if gap < needed - 1e-6:
                what = "overlaps" if gap < 0 else f"stands {gap:.3f} um from (needs {needed:.3f})"
                faults.append(f"{kind} {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} {what} reserved M7 track x {track:g}")
    detail = f"{len(reserved)} reserved tracks, {len(shapes)} M7 shapes, spacing {minimum:g} um (wide metal per the table)"
    if faults:
        detail = f"{len(faults)} faults, first: {faults[0]}"
    results.append(("m7_reserved", not faults, detail))
    if not shapes:
        results.append(("m7_shapes", False, "no M7 obstruction at all, so the block's own M7 wiring is unprotected"))

    # Pins against the netlist's ports
    lef_ports = {name: direction.lower() for name, (direction, _, _) in pins.items()}
    missing = sorted(set(ports) - set(lef_ports))
    extra = sorted(set(lef_ports) - set(ports))
    turned = sorted(name for name in set(ports) & set(lef_ports) if ports[name] != lef_ports[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports without a pin, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins without a port, such as {extra[0]}")
    if turned:
        problems.append(f"{len(turned)} pins of another direction, such as {turned[0]}")
    results.append(("ports", not problems, "; ".join(problems) or f"{len(ports)} ports, names and directions equal"))

    # Pin shapes
    # Supply pins are the M9 straps; every signal pin touches the outline.
    bad = []
    for name, (_, use, rects) in sorted(pins.items()):
        if not rects:
            bad.append(f"{name} has no shape")
        elif use in ("POWER", "GROUND"):
            if any(layer != "M9" for layer, _ in rects):
                bad.append(f"supply pin {name} has shapes off M9")
        elif not any(rect[0] <= 0 or rect[1] <= 0 or rect[2] >= size[0] - 1e-6 or rect[3] >= size[1] - 1e-6
                     for _, rect in rects):
            bad.append(f"{name} does not reach the outline")
    results.append(("pin_shapes", not bad, bad[0] if bad else "supply pins on M9, signal pins on the outline"))

    for name, passed, detail in results:
        print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {detail}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
