#!/usr/bin/env python3
"""Check of one corner's boundary model against the flat routed timing."""

import argparse
import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
COLUMNS = {"input": ("setup", "hold"), "output": ("clock_to_output_max", "clock_to_output_min")}


def read_probe(path):
    rows = {}
    unclocked = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in COLUMNS and fields[2] != "-":
                rows[(fields[0], fields[1], fields[2])] = fields[3:5]
            elif fields[0] == "unclocked":
                unclocked[fields[1]] = fields[2]
    if not rows:
        sys.exit(f"compare_model: no port rows in {path}")
    return rows, unclocked


def model_arcs(path):
    """Timing types of each pin of the model, as {pin: set of (related pin, type)}."""
    arcs = {}
    pin = related = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*pin\("?([^")]+)"?\)', line)
            if match:
                pin = match.group(1)
                arcs.setdefault(pin, set())
            match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
            match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
            if match and pin:
                arcs[pin].add((related, match.group(1)))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    flat, unclocked = read_probe(args.flat)
    model, _ = read_probe(args.model)
    arcs = model_arcs(args.lib)

    # Port by port
    # A value on one side only is a fault as well.
    faults = []
    worst = {}
    lines = []
    for key in sorted(flat):
        kind, port, clock = key
        other = model.get(key, ["-", "-"])
        for label, flat_text, model_text in zip(COLUMNS[kind], flat[key], other):
            if flat_text == "-" and model_text == "-":
                continue
            if "-" in (flat_text, model_text):
                faults.append(f"{port} {label} ({clock}): flat {flat_text}, model {model_text}")
                lines.append(f"{port}\t{clock}\t{label}\t{flat_text}\t{model_text}\t-\tFAIL")
                continue
            flat_value = float(flat_text)
            model_value = float(model_text)
            difference = model_value - flat_value
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))
            verdict = "ok" if abs(difference) <= allowed else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{port} {label} ({clock}): flat {flat_value:.2f} ps, model {model_value:.2f} ps, "
                              f"off by {difference:+.2f} ps against {allowed:.2f}")
            if abs(difference) > abs(worst.get(label, (0.0, ""))[0]):
                worst[label] = (difference, port)
            lines.append(f"{port}\t{clock}\t{label}\t{flat_value:.3f}\t{model_value:.3f}\t{difference:+.3f}\t{verdict}")
    for key in sorted(set(model) - set(flat)):
        faults.append(f"{key[1]} ({key[2]}): in the model only")

    with open(args.table, "w") as handle:
        handle.write(f"# Boundary model against flat routed timing at {args.corner}, ps: port, clock, value, flat, "
                     f"model, model minus flat, verdict\n")
        handle.write("\n".join(lines) + "\n")

    # Ports without a clocked path
    # Their bound is a set_max_delay or case analysis, which the model does not
    # carry as such, so they are listed rather than compared.
    untimed = []
    for port, slack in sorted(unclocked.items()):
        types = sorted({kind for _, kind in arcs.get(port, set())})
        if slack != "-" or types:
            print(f"NOTE {args.corner} {port}: not compared, no clocked path; flat max-delay slack {slack} ps, "
                  f"model arcs {', '.join(types) or 'none'}")
        else:
            untimed.append(port)
    if untimed:
        print(f"NOTE {args.corner}: {len(untimed)} inputs with no timed path on either side (case analysis or "
              f"unread), such as {untimed[0]}")

    spread = ", ".join(f"{label} {value:+.2f} ps ({port})" for label, (value, port) in sorted(worst.items()))
    count = sum(1 for line in lines)
    if faults:
        print(f"CHECK model_{args.corner} FAIL {len(faults)} of {count} values off, first: {faults[0]}")
        for fault in faults[1:6]:
            print(f"  {fault}")
        return 1
    print(f"CHECK model_{args.corner} PASS {count} values within {TOLERANCE_PS:g} ps or "
          f"{TOLERANCE_SHARE:.0%}; largest {spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
