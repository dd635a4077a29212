#!/usr/bin/env python3
"""Check that an abstract keeps the frozen outline and the pin map of release 1.0."""

import argparse
import re
import sys


def read_map(path):
    pins = {}
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = pattern.fullmatch(line.strip())
            if not match:
                sys.exit(f"check_pin_map: unparsed line in {path}: {line.strip()}")
            name, layer, *numbers = match.groups()
            x, y, width, height = (float(value) for value in numbers)
            pins[name] = (layer, round(1000 * (x - width / 2)), round(1000 * (y - height / 2)),
                          round(1000 * (x + width / 2)), round(1000 * (y + height / 2)))
    if not pins:
        sys.exit(f"check_pin_map: no pins in {path}")
    return pins


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"check_pin_map: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT ([-\d. ]+);", body)
        pins[name] = [(layer, *(round(1000 * float(value)) for value in rect.split())) for layer, rect in shapes]
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--die", required=True, help="frozen die width and height in um")
    parser.add_argument("lef")
    args = parser.parse_args()

    wanted = read_map(args.map)
    size, pins = read_abstract(args.lef)
    die = tuple(float(value) for value in args.die.split())
    failures = 0

    same_size = all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    print(f"CHECK outline {'PASS' if same_size else 'FAIL'} size {size[0]} x {size[1]} um, frozen {die[0]} x {die[1]} um")
    failures += not same_size

    moved = [name for name, box in wanted.items() if pins.get(name) != [box]]
    extra = sorted(set(pins) - set(wanted))
    ok = not moved and not extra
    detail = f"{len(wanted) - len(moved)} of {len(wanted)} signal pins at their release 1.0 shape"
    if moved:
        first = moved[0]
        detail += f"; {len(moved)} moved or changed, such as {first} at {pins.get(first)} for {wanted[first]}"
    if extra:
        detail += f"; {len(extra)} pins not in the map, such as {extra[0]}"
    print(f"CHECK pin_map {'PASS' if ok else 'FAIL'} {detail}")
    failures += not ok
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
