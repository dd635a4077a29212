#!/usr/bin/env python3
"""Cells, registers and Liberty area of the flat synthesized netlist, by unit of the top."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram7_128x64", "fakeram_32x46", "fakeregfile_32x46", "fakeram7_256x32")
GENERATED_NAME = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
TOP_INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?((?:u|gen)_\w+)\s*\(", re.M)
GENERATE_BLOCK = re.compile(r"begin\s*:\s*(\w+)")
HEADER_ROW = ("Unit", "Module", "Cells", "Registers", "Area um2")


def default_libraries():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libraries = []
    for flavour in VT_FLAVOURS:
        for group in CELL_GROUPS:
            pattern = f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"
            libraries += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", pattern)))
    libraries += [os.path.join(platform, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]
    libraries.append("views/volt_temp_sensor_ss.lib")
    return libraries


def read_liberty(paths):
    """Area and output pins of every cell."""
    area = {}
    outputs = defaultdict(set)
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                opened = line.count("{")
                if match:
                    stack.append(match.groups())
                    opened -= 1
                elif len(stack) >= 2 and stack[1][0] == "cell":
                    cell = stack[1][1]
                    words = line.replace(";", " ").replace(":", " ").split()
                    if len(stack) == 2 and words[:1] == ["area"]:
                        area[cell] = float(words[1])
                    if len(stack) >= 3 and stack[2][0] in ("pin", "bus") and words == ["direction", "output"]:
                        outputs[cell].add(stack[2][1])
                stack += [("", "")] * opened
                del stack[len(stack) - line.count("}") :]
    return area, outputs


def read_top_units(path):
    """Instance names of the top and the module of each, generate blocks by their label."""
    text = re.sub(r"//.*", "", open(path).read())
    units = {}
    for match in TOP_INSTANCE.finditer(text):
        module, instance = match.groups()
        before = text[: match.start()]
        labels = GENERATE_BLOCK.findall(before)
        depth = len(re.findall(r"\bbegin\b", before)) - len(re.findall(r"\bend\b", before))
        units[labels[-1] if labels and depth > 0 else instance] = module
    return units


def read_netlist(path):
    instances = []
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances.append((cell, name.lstrip("\\"), pins))
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
    return instances, ports


def unit_of(name, units):
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    return head if head in units else "top"


def attribute(instances, ports, outputs, units):
    """Give each generated gate the unit whose registers, macros or ports it feeds.

    A gate that feeds several units goes to the one unit that feeds it; failing that it is shared.
    """
    owner = {}
    driver = {}
    readers = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if not GENERATED_NAME.match(name):
            owner[index] = unit_of(name, units)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[cell] or re.sub(r"\[\d+\]$", "", pin) in outputs[cell]:
                    driver[net] = index
                else:
                    readers[net].append(index)

    outgoing = defaultdict(set)
    incoming = defaultdict(set)
    for net, sinks in readers.items():
        source = driver.get(net)
        for sink in sinks:
            if source is None:
                incoming[sink].add(None)
            else:
                outgoing[source].add(sink)
                incoming[sink].add(source)

    def reach(edges):
        found = {}
        for index in range(len(instances)):
            if index in owner or index in found:
                continue
            stack = [(index, iter(edges[index]))]
            units_seen = {index: set()}
            while stack:
                node, pending = stack[-1]
                step = next(pending, False)
                if step is False:
                    stack.pop()
                    found[node] = units_seen.pop(node)
                    if stack:
                        units_seen[stack[-1][0]] |= found[node]
                elif step is None:
                    units_seen[node].add("top")
                elif step in owner:
                    units_seen[node].add(owner[step])
                elif step in found:
                    units_seen[node] |= found[step]
                elif step not in units_seen:
                    units_seen[step] = set()
                    stack.append((step, iter(edges[step])))
        return found

    forward = reach(outgoing)
    backward = reach(incoming)
    for index, (cell, name, pins) in enumerate(instances):
        if index in owner:
            continue
        drives_port = any(re.sub(r"\[\d+\]$", "", net) in ports for pin in outputs[cell] for net in pins.get(pin, []))
        fed = forward[index] | ({"top"} if drives_port else set())
        if len(fed) == 1:
            owner[index] = next(iter(fed))
        elif len(backward[index]) == 1:
            owner[index] = next(iter(backward[index]))
        else:
            owner[index] = "shared"
    return owner


def table_rows(instances, owner, area, units, macros):
    totals = defaultdict(lambda: [0, 0, 0.0])
    missing = set()
    for index, (cell, name, pins) in enumerate(instances):
        key = ("macro", cell) if cell in macros else owner[index]
        if cell not in area:
            missing.add(cell)
        totals[key][0] += 1
        totals[key][1] += 1 if cell.startswith("DFF") else 0
        totals[key][2] += area.get(cell, 0.0)
    if missing:
        sys.exit(f"no Liberty area for: {', '.join(sorted(missing))}")

    groups = defaultdict(list)
    for instance, module in units.items():
        groups[module].append(instance)
    rows = []
    for module, members in groups.items():
        count = [sum(totals[member][column] for member in members) for column in range(3)]
        rows.append((pattern(members), module, *count))
    rows.sort(key=lambda row: -row[4])
    rows.append(("top", "intra_pred", *totals["top"]))
    if "shared" in totals:
        rows.append(("between units", "(none)", *totals["shared"]))
    for cell in sorted(macros):
        if ("macro", cell) in totals:
            rows.append(("macros", cell, *totals[("macro", cell)]))
    return rows


def pattern(names):
    """One name, or the common start and end of several around a star."""
    if len(names) == 1:
        return names[0]
    start = os.path.commonprefix(names)
    end = os.path.commonprefix([name[::-1] for name in names])[::-1]
    return f"{start}*{end}"


def rst_table(rows):
    cells = [HEADER_ROW] + [
        (unit, module, f"{count:,}", f"{registers:,}", f"{area_sum:,.1f}") for unit, module, count, registers, area_sum in rows
    ]
    total = [sum(row[column] for row in rows) for column in (2, 3, 4)]
    cells.append(("Total", "", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,.1f}"))
    widths = [max(len(row[column]) for row in cells) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, format_row(cells[0], widths), rule]
    lines += [format_row(row, widths) for row in cells[1:]]
    lines += [rule]
    return "\n".join(lines), total


def format_row(row, widths):
    text = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
    text += [value.rjust(width) for value, width in zip(row[2:], widths[2:])]
    return " ".join(text).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of synthesis")
    parser.add_argument("--top-rtl", default="rtl/intra_pred.sv", help="RTL of the top, for its instances")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the slow-corner set of synthesis)")
    parser.add_argument("--report", help="cell report of synthesis, whose totals the sums must equal")
    arguments = parser.parse_args()

    area, outputs = read_liberty(arguments.liberty or default_libraries())
    macros = set(MACROS) | {"volt_temp_sensor"}
    units = {unit: module for unit, module in read_top_units(arguments.top_rtl).items() if module not in macros}
    instances, ports = read_netlist(arguments.netlist)
    owner = attribute(instances, ports, outputs, units)
    rows = table_rows(instances, owner, area, units, macros)
    table, total = rst_table(rows)
    print(table)

    if arguments.report:
        report = open(arguments.report).read()
        summary = re.search(r"^\s*(\d+)\s+([\d.]+)\s+cells$", report, re.M)
        if summary is None:
            sys.exit(f"{arguments.report}: no line with the cell total")
        cells, report_area = summary.groups()
        registers = sum(int(count) for count, cell in re.findall(r"^\s*(\d+)\s+[\d.]+\s+(DFF\S+)$", report, re.M))
        # The report prints its areas to a thousandth, so the sums may part by that much.
        checks = [
            ("cells", total[0], int(cells), 0),
            ("registers", total[1], registers, 0),
            ("area um2", total[2], float(report_area), 0.005),
        ]
        for label, counted, reported, tolerance in checks:
            verdict = "equal" if abs(counted - reported) <= tolerance else "DIFFERENT"
            places = 3 if tolerance else 0
            print(f"{label}: counted {counted:,.{places}f}, report {reported:,.{places}f}, {verdict}")
        if any(abs(counted - reported) > tolerance for label, counted, reported, tolerance in checks):
            sys.exit(1)


if __name__ == "__main__":
    main()
