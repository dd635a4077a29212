#!/usr/bin/env python3
"""Toggle rate and duty of each net from the simulator's SAIF file, for the power step."""

import argparse
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
PROBE = re.compile(r"^PROBE cycles (\d+) to (\d+), edge of the last at ([0-9.]+) ns: "
                   r"groups (\d+) beats (\d+) descriptors (\d+)")


def fail(message):
    print(f"hotspot_activity: {message}")
    sys.exit(1)


def parse_saif(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    root = []
    stack = [root]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        if token == "(":
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parentheses")
            stack.pop()
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not root or not isinstance(root[0], list) or root[0][:1] != ["SAIFILE"]:
        fail(f"{path}: not a SAIF file")
    return root[0]


def entries(node, key):
    return [item for item in node if isinstance(item, list) and item[:1] == [key]]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def find_scope(saif, scope):
    node = saif
    for name in scope:
        children = [item for item in entries(node, "INSTANCE") if len(item) > 1 and unescape(item[1]) == name]
        if not children:
            return None
        node = children[0]
    return node


def probes(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = PROBE.match(line)
            if match:
                first, last, end_ns, groups, beats, descriptors = match.groups()
                found.append((int(first), int(last), float(end_ns), int(groups), int(beats), int(descriptors)))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--saif", required=True)
parser.add_argument("--scope", required=True, help="instance path with slashes")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--bench-log", required=True, help="log of the whole run, which must pass")
parser.add_argument("--activity-log", required=True, help="log of the run that wrote the SAIF file")
parser.add_argument("--max-unknown-pct", type=float, default=2.0)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# Whole run of the bench
with open(arguments.bench_log) as handle:
    bench_lines = handle.read().splitlines()
if "BENCH PASS" not in bench_lines:
    fail(f"the bench did not pass on the netlist ({arguments.bench_log})")
bench_buckets = probes(arguments.bench_log)
if not bench_buckets:
    fail(f"no PROBE lines in {arguments.bench_log}")
if bench_buckets[-1][2] < arguments.to_ns:
    fail(f"the window ends at {arguments.to_ns} ns, after the last whole bucket of the run "
         f"({bench_buckets[-1][2]:.1f} ns)")

# Window
window_ps = (arguments.to_ns - arguments.from_ns) * 1e3
cycles = window_ps / (arguments.period_ns * 1e3)
if window_ps <= 0:
    fail("the window is empty")
saif = parse_saif(arguments.saif)
timescale = entries(saif, "TIMESCALE")
duration = entries(saif, "DURATION")
if not timescale or not duration:
    fail(f"{arguments.saif}: no TIMESCALE or DURATION")
scale = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", " ".join(timescale[0][1:]))
if not scale:
    fail(f"{arguments.saif}: cannot read the timescale {timescale[0][1:]}")
tick_ps = int(scale.group(1)) * UNITS_PS[scale.group(2)]
duration_ticks = float(duration[0][1])
duration_ps = duration_ticks * tick_ps
# The file ends at the last event before the window's end, less than a cycle before it.
if not window_ps - arguments.period_ns * 1e3 < duration_ps <= window_ps + tick_ps:
    fail(f"the file covers {duration_ps:.0f} ps, where the window is {window_ps:.0f} ps")

# Nets of the scope
scope = arguments.scope.strip("/").split("/")
node = find_scope(saif, scope)
if node is None:
    fail(f"{arguments.saif}: no instance {'/'.join(scope)}")
nets = {}
for block in entries(node, "NET"):
    for item in block[1:]:
        if not isinstance(item, list) or not item:
            continue
        states = {state[0]: float(state[1]) for state in item[1:] if isinstance(state, list) and len(state) == 2}
        if "TC" not in states or "T1" not in states:
            fail(f"{arguments.saif}: net {item[0]} has no TC or T1")
        nets[unescape(item[0])] = states
if not nets:
    fail(f"{arguments.saif}: no nets under {'/'.join(scope)}")

if arguments.clock not in nets:
    fail(f"no net {arguments.clock} under {'/'.join(scope)}")
clock_toggles = nets[arguments.clock]["TC"]
if abs(clock_toggles - 2 * cycles) > 0.01 * 2 * cycles:
    fail(f"{arguments.clock} toggled {clock_toggles:.0f} times, where {cycles:.0f} cycles "
         f"of {arguments.period_ns} ns give {2 * cycles:.0f}")

# Time at X is time in which toggles are not counted.
unknown = [name for name, states in nets.items() if states.get("TX", 0) > 0]
always_unknown = [name for name, states in nets.items() if states.get("TX", 0) >= duration_ticks]
unknown_pct = 100.0 * sum(states.get("TX", 0) for states in nets.values()) / (len(nets) * duration_ticks)
toggling = [name for name, states in nets.items() if states["TC"] > 0]
if unknown_pct > arguments.max_unknown_pct:
    fail(f"the nets are unknown for {unknown_pct:.2f}% of their time in the window, above {arguments.max_unknown_pct}%")
if not toggling:
    fail("no net toggles in the window")

with open(arguments.out, "w") as handle:
    handle.write(f"# Generated by scripts/hotspot_activity.py from {arguments.saif}\n")
    handle.write(f"# net, toggles per {arguments.clock} cycle, share of time at 1\n")
    for name, states in sorted(nets.items()):
        duty = states["T1"] / duration_ticks
        handle.write(f"{name}\t{states['TC'] / cycles:.6g}\t{duty:.6g}\n")

# Transfers in the window
window_buckets = [bucket for bucket in probes(arguments.activity_log)
                  if bucket[2] - 1000 * arguments.period_ns >= arguments.from_ns - arguments.period_ns
                  and bucket[2] <= arguments.to_ns]
mean_toggles = sum(states["TC"] for states in nets.values()) / len(nets) / cycles
lines = [
    f"window               {arguments.from_ns:.0f} to {arguments.to_ns:.0f} ns, {cycles:.0f} cycles of "
    f"{arguments.period_ns} ns",
    f"nets                 {len(nets)} under {'/'.join(scope)}, {len(toggling)} toggling",
    f"unknown              {unknown_pct:.2f}% of the nets' time; {len(unknown)} nets unknown for some of the "
    f"window, {len(always_unknown)} for all of it",
    f"toggles              {mean_toggles:.4f} per net and cycle; {arguments.clock} {clock_toggles:.0f}",
]
if window_buckets:
    groups = [bucket[3] for bucket in window_buckets]
    lines.append(f"groups per 1000      {sum(groups) / len(groups):.0f} on average over {len(groups)} buckets "
                 f"(cycles {window_buckets[0][0]} to {window_buckets[-1][1]}), {min(groups)} to {max(groups)}; "
                 f"500 is the lane rate")
else:
    lines.append("groups per 1000      no whole bucket of the probe in the window")
lines.append(f"bench                BENCH PASS on the netlist, {bench_buckets[-1][1]} cycles in whole buckets")
with open(arguments.report, "w") as handle:
    handle.write(f"# Generated by scripts/hotspot_activity.py from {arguments.saif}\n")
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
