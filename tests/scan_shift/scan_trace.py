#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift bench's include and a report."""

import argparse
import re
import sys

CHAINS = 20
# Domains of the chains, from the scan ports' description in the interface document
CHAIN_CLOCK = {chain: "clk" for chain in range(18)} | {18: "pclk", 19: "sens_clk"}
SEARCH_DEPTH = 64


# Netlist and model text

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#-]")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def width_value(text):
    terms = re.findall(r"([+-]?)\s*(\d+)", text)
    if not terms or re.sub(r"[\d+\- ]", "", text):
        raise ValueError(f"range {text!r} is not a plain number")
    return sum(-int(number) if sign == "-" else int(number) for sign, number in terms)


# Kit cell models
# Buffers, inverters, clock edges and output polarity are worked out from the
# models' gates, not from cell names, so the trace does not lean on the stitch script.

PRIMITIVES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}


class CellModel:
    def __init__(self, name, inputs, outputs, gates):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.gates = gates
        self.kind = "logic"
        self.output_parity = None
        self.clock_parity = None
        self.classify()

    def value(self, net, inputs, memo):
        if net in memo:
            return memo[net]
        base = net[len("delayed_"):] if net.startswith("delayed_") else net
        if base in inputs:
            memo[net] = inputs[base]
            return memo[net]
        driver = self.driver_of.get(net)
        if driver is None:
            raise ValueError(f"{self.name}: {net} has no driver in the model")
        kind, args = driver
        if kind in ("altos_dff", "altos_latch"):
            # Stored value taken as the data input
            data = args[2] if kind == "altos_dff" else args[-1]
            memo[net] = self.value(data, inputs, memo)
            return memo[net]
        values = [self.value(arg, inputs, memo) for arg in args]
        if kind == "buf":
            result = values[0]
        elif kind == "not":
            result = 1 - values[0]
        elif kind in ("and", "nand"):
            result = int(all(values))
            result = 1 - result if kind == "nand" else result
        elif kind in ("or", "nor"):
            result = int(any(values))
            result = 1 - result if kind == "nor" else result
        else:
            result = sum(values) % 2
            result = 1 - result if kind == "xnor" else result
        memo[net] = result
        return result

    def evaluate(self, inputs):
        memo = {}
        return self.value(self.outputs[0], inputs, memo)

    def inversions_to_input(self, net, pin):
        # Buffers and inverters from a model net back to an input pin
        count = 0
        for _ in range(8):
            base = net[len("delayed_"):] if net.startswith("delayed_") else net
            if base == pin:
                return count
            driver = self.driver_of.get(net)
            if driver is None or driver[0] not in ("buf", "not"):
                return None
            count += driver[0] == "not"
            net = driver[1][0]
        return None

    def classify(self):
        self.driver_of = {}
        for kind, out, args in self.gates:
            if kind == "altos_dff_err":
                continue
            self.driver_of[out] = (kind, args)
        kinds = {gate[0] for gate in self.gates}
        if len(self.outputs) != 1:
            return
        output = self.outputs[0]
        if "altos_dff" in kinds:
            if not {"SI", "SE", "CLK"} <= set(self.inputs):
                self.kind = "flop"
                return
            clock_net = next(args[1] for kind, out, args in self.gates if kind == "altos_dff")
            inversions = self.inversions_to_input(clock_net, "CLK")
            if inversions is None:
                return
            self.kind = "scan_flop"
            self.clock_parity = inversions % 2
            others = [pin for pin in self.inputs if pin not in ("SI", "SE", "CLK")]
            results = set()
            for si in (0, 1):
                for other in (0, 1):
                    inputs = {pin: other for pin in others}
                    inputs.update(SI=si, SE=1, CLK=0)
                    results.add((si, self.evaluate(inputs)))
            if results == {(0, 0), (1, 1)}:
                self.output_parity = 0
            elif results == {(0, 1), (1, 0)}:
                self.output_parity = 1
            else:
                self.kind = "flop"
        elif "altos_latch" in kinds:
            last = self.driver_of.get(output)
            if last is not None and last[0] in ("buf", "not") and set(self.inputs) == {"D", "CLK"}:
                clock_net = next(args[1] for kind, out, args in self.gates if kind == "altos_latch")
                inversions = self.inversions_to_input(clock_net, "CLK")
                if inversions is None:
                    return
                self.kind = "latch"
                self.clock_parity = inversions % 2
                self.output_parity = self.evaluate({"D": 0, "CLK": 0})
            elif "CLK" in self.inputs:
                # Clock gate, taken as enabled: every other input high
                enabled = {pin: 1 for pin in self.inputs}
                low = self.evaluate({**enabled, "CLK": 0})
                high = self.evaluate({**enabled, "CLK": 1})
                if low != high:
                    self.kind = "clock_gate"
                    self.output_parity = low
        elif len(self.inputs) == 1:
            pin = self.inputs[0]
            low = self.evaluate({pin: 0})
            high = self.evaluate({pin: 1})
            if (low, high) == (0, 1):
                self.kind = "buffer"
                self.output_parity = 0
            elif (low, high) == (1, 0):
                self.kind = "inverter"
                self.output_parity = 1


def read_kit_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            function = re.split(r"//\s*Timing|\bspecify\b", body)[0]
            inputs, outputs = [], []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", function, re.M):
                listed = [item.strip() for item in names.split(",") if item.strip()]
                (inputs if direction == "input" else outputs).extend(listed)
            gates = []
            for kind, args in re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", function, re.M):
                if kind in PRIMITIVES or kind.startswith("altos_"):
                    names = [item.strip() for item in args.split(",")]
                    gates.append((kind, names[0], names[1:]))
            models[name] = CellModel(name, inputs, outputs, gates)
    return models


def read_block_models(paths):
    # ANSI port lists of the macro and sensor models, bit by bit
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S):
            directions = {}
            pattern = r"\b(input|output)\s+(?:reg|wire|logic)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
            for direction, msb, lsb, name in re.findall(pattern, match.group(2)):
                if msb:
                    low, high = sorted((width_value(msb), width_value(lsb)))
                    for bit in range(low, high + 1):
                        directions[f"{name}[{bit}]"] = direction
                    directions[name] = (direction, width_value(msb), width_value(lsb))
                else:
                    directions[name] = direction
            pins[match.group(1)] = directions
    return pins


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            words = tokens(handle.read())
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.order = []
        position = words.index("module") + 1
        self.name = identifier(words[position])
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            statement_end = self.statement_end(words, position)
            statement = words[position:statement_end]
            position = statement_end + 1
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif head == "assign":
                raise ValueError("assign statements are not handled: " + " ".join(statement))
            else:
                self.instance(statement)

    @staticmethod
    def statement_end(words, position):
        depth = 0
        while True:
            word = words[position]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == ";" and depth == 0:
                return position
            position += 1

    def declaration(self, statement):
        kind = statement[0]
        rest = statement[1:]
        bits = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = (width_value(" ".join(part)) for part in self.split_range(rest[1:close]))
            bits = (msb, lsb)
            rest = rest[close + 1:]
        for word in rest:
            if word == ",":
                continue
            name = identifier(word)
            if bits:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    @staticmethod
    def split_range(words):
        colon = words.index(":")
        return words[:colon], words[colon + 1:]

    def expand(self, words):
        # A connection expression as a list of bit nets, MSB first
        if not words:
            return []
        if words[0] == "{":
            bits = []
            item = []
            for word in words[1:-1]:
                if word == ",":
                    bits.extend(self.expand(item))
                    item = []
                else:
                    item.append(word)
            bits.extend(self.expand(item))
            return bits
        if "'" in words[0]:
            size, value = words[0].split("'")
            digits = value[1:]
            if value[0] in "bB" and len(digits) == int(size):
                return [f"1'b{digit}" for digit in digits]
            if value[0] in "dD" and digits.isdigit():
                number = int(digits)
                return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
            raise ValueError(f"constant {words[0]} is not handled")
        name = identifier(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) > 1:
            raise ValueError("connection " + " ".join(words) + " is not handled")
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def instance(self, statement):
        cell = identifier(statement[0])
        name = identifier(statement[1])
        if statement[2] != "(":
            raise ValueError(f"instance {name} of {cell} has parameters or no port list")
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise ValueError(f"instance {name}: ports by position are not handled")
            pin = statement[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = self.expand(statement[start + 1:end])
            position = end + 1
        self.instances[name] = (cell, connections)
        self.order.append(name)


# Connectivity

class Design:
    def __init__(self, netlist, kit, blocks):
        self.netlist = netlist
        self.kit = kit
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.unknown = set()
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", port, bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", port, bit))
        for name in netlist.order:
            cell, connections = netlist.instances[name]
            model = self.model(cell)
            for pin, bits in connections.items():
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and model is not None else f"{pin}[{len(bits) - 1 - index}]"
                    direction = self.direction(cell, model, pin, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(("cell", name, pin_bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(("cell", name, pin_bit))

    def port_bits(self, port):
        if port in self.netlist.vectors:
            msb, lsb = self.netlist.vectors[port]
            low, high = sorted((msb, lsb))
            return [f"{port}[{bit}]" for bit in range(low, high + 1)]
        return [port]

    def model(self, cell):
        if cell in self.kit:
            return self.kit[cell]
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        return self.kit.get(twin)

    def direction(self, cell, model, pin, pin_bit):
        if model is not None:
            if pin in model.inputs:
                return "input"
            if pin in model.outputs:
                return "output"
        elif cell in self.blocks:
            entry = self.blocks[cell].get(pin_bit, self.blocks[cell].get(pin))
            if isinstance(entry, tuple):
                entry = entry[0]
            if entry:
                return entry
        self.unknown.add(cell)
        return None

    def cell(self, name):
        return self.netlist.instances[name]

    def kind(self, name):
        model = self.model(self.cell(name)[0])
        return model.kind if model else "block"

    def pin_net(self, name, pin):
        bits = self.cell(name)[1].get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def only_driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def trace_back(self, net, through_gates):
        # Source of a net through buffers, inverters and, for clocks, clock gates
        inversions = 0
        gates = 0
        for _ in range(SEARCH_DEPTH):
            if net.startswith("1'b"):
                return ("constant", net, inversions, gates)
            driver = self.only_driver(net)
            if driver is None:
                return ("undriven", net, inversions, gates)
            if driver[0] == "port":
                return ("port", driver[2], inversions, gates)
            name = driver[1]
            model = self.model(self.cell(name)[0])
            if model and model.kind in ("buffer", "inverter"):
                inversions += model.output_parity
                net = self.pin_net(name, model.inputs[0])
            elif model and model.kind == "clock_gate" and through_gates:
                inversions += model.output_parity
                gates += 1
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name, inversions, gates)
            if net is None:
                return ("undriven", name, inversions, gates)
        return ("deep", net, inversions, gates)


class TraceError(Exception):
    pass


class Stage:
    def __init__(self, name, kind, inversions, edge, clock):
        self.name = name
        self.kind = kind
        self.inversions = inversions
        self.edge = edge
        self.clock = clock


def stage_of(design, name, path_inversions, faults):
    """One chain stage; what is wrong with its enable or clock goes to faults."""
    model = design.model(design.cell(name)[0])
    if model.kind == "scan_flop":
        enable = design.trace_back(design.pin_net(name, "SE") or "", False)
        if enable[0] != "port" or enable[1] != "scan_en" or enable[2] % 2:
            faults.append(f"SE of {name} is not driven by scan_en but by {enable[0]} {enable[1]}")
    clock = design.trace_back(design.pin_net(name, "CLK") or "", True)
    clock_port = clock[1]
    if clock[0] != "port":
        faults.append(f"the clock of {name} comes from {clock[0]} {clock[1]}, not from a clock port")
        clock_port = "none"
    clock_parity = (model.clock_parity + clock[2]) % 2
    if model.kind == "scan_flop":
        edge = "fall" if clock_parity else "rise"
    else:
        edge = "low" if clock_parity else "high"
    return Stage(name, model.kind, path_inversions + model.output_parity, edge, clock_port)


def successors(design, net):
    # SI and latch D pins and output ports reached from a net through buffers and inverters
    found = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, inversions in frontier:
            if current in seen:
                continue
            seen.add(current)
            for load in design.loads.get(current, []):
                if load[0] == "port":
                    found.append(("port", load[2], inversions))
                    continue
                name, pin = load[1], load[2]
                kind = design.kind(name)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("cell", name, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("cell", name, inversions))
                elif kind in ("buffer", "inverter"):
                    model = design.model(design.cell(name)[0])
                    output = design.pin_net(name, model.outputs[0])
                    if output is not None:
                        following.append((output, inversions + model.output_parity))
        frontier = following
        if not frontier:
            break
    return [item for item in found if item[0] == "cell" or item[1].startswith("scan_out[")]


def predecessor(design, net):
    # Scan flop, latch or port that drives a net through buffers and inverters
    inversions = 0
    for _ in range(SEARCH_DEPTH):
        if net.startswith("1'b"):
            return ("constant", net, inversions)
        driver = design.only_driver(net)
        if driver is None:
            return ("undriven", net, inversions)
        if driver[0] == "port":
            return ("port", driver[2], inversions)
        name = driver[1]
        model = design.model(design.cell(name)[0])
        if model and model.kind in ("buffer", "inverter"):
            inversions += model.output_parity
            net = design.pin_net(name, model.inputs[0])
            if net is None:
                return ("undriven", name, inversions)
        elif model and model.kind in ("scan_flop", "latch"):
            return ("cell", name, inversions)
        else:
            return ("logic", name, inversions)
    return ("deep", net, inversions)


def data_pin(design, name):
    return "SI" if design.kind(name) == "scan_flop" else "D"


def trace_chain(design, chain, owner):
    """Stages of one chain, the ports' inversions, and what is wrong with it."""
    faults = []
    stages = []
    net = f"scan_in[{chain}]"
    inversions = 0
    reached_end = False
    for _ in range(len(design.netlist.instances) + 1):
        found = successors(design, net)
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            faults.append(f"forks after {stages[-1].name if stages else net} into {names}")
            break
        if not found:
            faults.append(f"stops after {stages[-1].name if stages else net}: no SI or scan_out is reached")
            break
        kind, name, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"ends at {name}")
            reached_end = name == f"scan_out[{chain}]"
            break
        if name in owner:
            faults.append(f"meets {name} again, which is already on chain {owner[name]}")
            break
        stage = stage_of(design, name, inversions, faults)
        owner[name] = chain
        stages.append(stage)
        inversions = 0
        net = design.pin_net(name, design.model(design.cell(name)[0]).outputs[0])
        if net is None:
            faults.append(f"{name} drives nothing")
            break
    tail = []
    tail_inversions = 0
    if not reached_end:
        # Back from scan_out to the break, so that the bench still sees the full length
        net = f"scan_out[{chain}]"
        for _ in range(len(design.netlist.instances) + 1):
            kind, name, path_inversions = predecessor(design, net)
            tail_inversions += path_inversions
            if kind != "cell":
                if kind != "port" or name != f"scan_in[{chain}]":
                    faults.append(f"scan_out[{chain}] traces back to {kind} {name}")
                break
            if name in owner:
                break
            stage = stage_of(design, name, 0, faults)
            owner[name] = chain
            tail.append(stage)
            net = design.pin_net(name, data_pin(design, name)) or ""
        tail.reverse()
        stages.extend(tail)
        inversions += tail_inversions
    return stages, inversions, faults


def chain_delay(stages):
    """Shift cycles from a bit driven after a rising edge to its sample before a later one."""
    time = 0
    for stage in stages:
        if stage.edge == "rise":
            time += 2 if time % 2 == 0 else 1
        elif stage.edge == "fall":
            time += 1 if time % 2 == 0 else 2
        elif stage.edge == "high":
            time += 0 if time % 2 == 0 else 1
        else:
            time += 1 if time % 2 == 0 else 0
    return time // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--block-models", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--wrappers", required=True)
    arguments = parser.parse_args()

    kit = read_kit_models(arguments.kit_models)
    blocks = read_block_models(arguments.block_models)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, kit, blocks)

    problems = []
    if design.unknown:
        problems.append("cells with no model: " + ", ".join(sorted(design.unknown)))
    for port in ("scan_in", "scan_out"):
        if netlist.vectors.get(port) != (CHAINS - 1, 0):
            problems.append(f"{port} is not [{CHAINS - 1}:0]")

    owner = {}
    results = []
    for chain in range(CHAINS):
        try:
            stages, port_inversions, faults = trace_chain(design, chain, owner)
        except TraceError as error:
            stages, port_inversions, faults = [], 0, [str(error)]
        parity = (port_inversions + sum(stage.inversions for stage in stages)) % 2
        flops = sum(stage.kind == "scan_flop" for stage in stages)
        latches = sum(stage.kind == "latch" for stage in stages)
        clocks = sorted({stage.clock for stage in stages})
        if stages and clocks != [CHAIN_CLOCK[chain]]:
            faults.append(f"is clocked by {', '.join(clocks)}, where only {CHAIN_CLOCK[chain]} belongs")
        falling = sum(stage.edge == "fall" for stage in stages)
        results.append(dict(chain=chain, stages=stages, parity=parity, flops=flops, latches=latches,
                            clocks=clocks, falling=falling, delay=chain_delay(stages), faults=faults))

    flops_in_netlist = [name for name in netlist.order if design.kind(name) in ("scan_flop", "flop")]
    unchained = [name for name in flops_in_netlist if name not in owner]
    chained = len(flops_in_netlist) - len(unchained)
    kinds = {}
    for name in netlist.order:
        kinds[design.kind(name)] = kinds.get(design.kind(name), 0) + 1

    # Flavour wrappers: the kit's models exist for the R cells only
    wrapped = sorted({cell for cell, _ in netlist.instances.values()
                      if cell not in kit and design.model(cell) is not None})
    with open(arguments.wrappers, "w") as handle:
        handle.write("// Generated by tests/scan_shift/scan_trace.py from the netlist's cell list\n")
        handle.write("// L and SL cells run on the model of their R twin\n")
        for cell in wrapped:
            model = design.model(cell)
            pins = model.outputs + model.inputs
            handle.write(f"module {cell} ({', '.join(pins)});\n")
            for pin in model.outputs:
                handle.write(f"  output {pin};\n")
            for pin in model.inputs:
                handle.write(f"  input {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {model.name} twin ({connections});\nendmodule\n")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(arguments.include, "w") as handle:
        handle.write(f"// Generated by tests/scan_shift/scan_trace.py from {arguments.netlist}\n")
        handle.write(f"localparam int CHAIN_COUNT = {CHAINS};\n")
        handle.write(f"localparam int CHAIN_FLOPS [{CHAINS}] = {array(result['flops'] for result in results)};\n")
        handle.write(f"localparam int CHAIN_LATCHES [{CHAINS}] = {array(result['latches'] for result in results)};\n")
        handle.write(f"localparam int CHAIN_DELAY [{CHAINS}] = {array(result['delay'] for result in results)};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = {array(result['parity'] for result in results)};\n")
        handle.write(f"localparam bit CHAIN_TRACED [{CHAINS}] = {array(int(not result['faults']) for result in results)};\n")
        handle.write(f"localparam int LONGEST_DELAY = {max(result['delay'] for result in results)};\n")
        handle.write(f"localparam int NETLIST_FLOPS = {len(flops_in_netlist)};\n")
        handle.write(f"localparam int CHAINED_FLOPS = {chained};\n")
        handle.write(f"localparam bit TRACE_CLEAN = {int(not problems)};\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"Scan trace of {arguments.netlist}\n")
        handle.write(f"{len(netlist.instances)} instances, {len(flops_in_netlist)} flops, "
                     f"{chained} on chains, {len(unchained)} on no chain\n")
        handle.write("cell kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        handle.write(f"{len(wrapped)} L and SL cell types run on their R model\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
        handle.write("\nchain  flops  latches  falling  delay  inverts  clocks        first / last\n")
        for result in results:
            first = result["stages"][0].name if result["stages"] else "-"
            last = result["stages"][-1].name if result["stages"] else "-"
            handle.write(f"{result['chain']:5d}  {result['flops']:5d}  {result['latches']:7d}  {result['falling']:7d}  "
                         f"{result['delay']:5d}  {result['parity']:7d}  {','.join(result['clocks']) or '-':12s}  "
                         f"{first} / {last}\n")
            for fault in result["faults"]:
                handle.write(f"       chain {result['chain']} {fault}\n")
        handle.write("\nflops on no chain:\n")
        for name in unchained:
            handle.write(f"  {name} ({netlist.instances[name][0]})\n")
        if not unchained:
            handle.write("  none\n")
        handle.write("\norder of each chain, scan_in first:\n")
        for result in results:
            for position, stage in enumerate(result["stages"]):
                handle.write(f"  {result['chain']} {position} {stage.name} {stage.edge} {stage.clock}\n")

    with open(arguments.report) as handle:
        summary = handle.read().split("\norder of each chain")[0]
    print(summary.rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
