#!/usr/bin/env python3
"""Bad copies of the hand-off views, for the checks' fault cases."""

import re
import sys


def close_m7(source, target):
    """The abstract with the whole of M7 obstructed."""
    with open(source) as handle:
        lines = handle.readlines()
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    out = []
    skipping = False
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        if in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] == "M7"
            if skipping:
                out.append("    LAYER M7 ;\n")
                out.append(f"     RECT  0 0 {size[1]} {size[3]} ;\n")
                continue
        if skipping and words[:1] == ["RECT"]:
            continue
        out.append(line)
    with open(target, "w") as handle:
        handle.writelines(out)


def shift_arc(source, target, pin, shift):
    """The model with one input's setup arc later by shift ps."""
    with open(source) as handle:
        lines = handle.readlines()
    out = []
    current = None
    in_setup = in_values = False
    changed = 0
    for line in lines:
        match = re.match(r'^\s*pin\("?([^")]+)"?\)', line)
        if match:
            current = match.group(1)
        if current == pin and re.match(r"^\s*timing_type\s*:\s*setup_rising", line):
            in_setup = True
        elif re.match(r"^\s*timing_type\s*:", line):
            in_setup = False
        if in_setup and current == pin and ("values(" in line or in_values):
            head, mark, rest = line.partition("values(")
            if not mark:
                head, rest = "", line
            line = head + mark + re.sub(r"-?\d+(\.\d+)?", lambda m: f"{float(m.group(0)) + shift:.2f}", rest)
            in_values = ");" not in line
            changed += 1
        out.append(line)
    if not changed:
        sys.exit(f"break_view: no setup arc of {pin} in {source}")
    with open(target, "w") as handle:
        handle.writelines(out)


def move_pin(source, target):
    """The abstract with its first signal pin two tracks along its edge."""
    with open(source) as handle:
        lines = handle.readlines()
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["USE"] and words[1] != "SIGNAL":
            pin = None
        elif pin and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[index] = f"        RECT  {x1 + 0.144:.3f} {y1:.3f} {x2 + 0.144:.3f} {y2:.3f} ;\n"
            break
    else:
        sys.exit(f"break_view: no signal pin shape in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "abstract":
        close_m7(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "pin":
        move_pin(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "model":
        shift_arc(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    else:
        sys.exit("usage: break_view.py abstract IN.lef OUT.lef | pin IN.lef OUT.lef | model IN.lib OUT.lib PIN SHIFT_PS")
