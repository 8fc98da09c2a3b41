#!/usr/bin/env python3
# Capture-cycle model of a routed netlist for the stuck-at fault simulator (scripts/atpg.cpp)

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_FILES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ModelError(Exception):
    pass


# Liberty reading

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.clock_pin = None
        self.gate_enable = []
        self.gate_clock = None
        self.gate_output = None


LIBERTY_LINE = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(([^)]*)\)\s*\{|^\s*(direction|function|next_state|'
                          r'clocked_on|data_in|enable|clock_gate_enable_pin|clock_gate_test_pin|'
                          r'clock_gate_clock_pin|clock_gate_out_pin|bus_type|clock)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, wanted, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        cell = Cell(name)
        depth = 0
        stack = []
        position = match.start()
        for line in text[position:].splitlines():
            opened = line.count("{")
            closed = line.count("}")
            found = LIBERTY_LINE.match(line)
            if found and found.group(1):
                group, argument = found.group(1), found.group(2).strip().strip('"')
                stack.append((depth, group, argument))
            elif found and stack:
                key, value = found.group(3), found.group(4).strip()
                depth_group, group, argument = stack[-1]
                if group in ("pin", "bus"):
                    pin = argument
                    if key == "direction" and value in ("input", "output"):
                        (cell.inputs if value == "input" else cell.outputs).append(pin)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.gate_enable.append(pin)
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.gate_enable.append(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock = pin
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_output = pin
                    elif key == "clock" and value == "true":
                        cell.clock_pin = pin
                elif group in ("ff", "latch"):
                    if cell.state is None:
                        cell.state = {"kind": group, "vars": [v.strip() for v in argument.split(",")]}
                    cell.state[key] = value
            depth += opened - closed
            while stack and depth <= stack[-1][0]:
                stack.pop()
            if depth <= 0 and line.strip().endswith("}"):
                break
        cells[name] = cell


def macro_pins(path):
    text = Path(path).read_text(errors="replace")
    widths = {}
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text):
        widths[match.group(1)] = int(match.group(2))
    pins = {}
    for match in re.finditer(r"^\s*(bus|pin)\s*\(\s*(\w+)\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", text, re.M | re.S):
        kind, name, body, direction = match.groups()
        width = 1
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
            width = widths.get(bus_type.group(1), 1) if bus_type else 1
        pins[name] = (direction, width)
    return pins


# Liberty function expressions, compiled to postfix

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    items = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            items.append(("id", match.group(1)))
        elif match.group(2):
            items.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            items.append(("sym", match.group(3)))
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else ("end", "")

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        kind, value = take()
        if kind == "sym" and value == "!":
            node = ("not", primary())
        elif kind == "sym" and value == "(":
            node = disjunction()
            if take() != ("sym", ")"):
                raise ModelError(f"unbalanced function {text}")
        elif kind == "id":
            node = ("in", value)
        elif kind == "const":
            node = ("const", int(value))
        else:
            raise ModelError(f"cannot read function {text}")
        while peek() == ("sym", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "sym" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("id", "const") or (kind == "sym" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("sym", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek()[0] == "sym" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise ModelError(f"trailing text in function {text}")
    return tree


def substitute(tree, names):
    if tree[0] == "in" and tree[1] in names:
        return names[tree[1]]
    if tree[0] in ("in", "const"):
        return tree
    return (tree[0],) + tuple(substitute(part, names) for part in tree[1:])


def postfix(tree, pins, out):
    if tree[0] == "in":
        out.append(f"i{pins.index(tree[1])}")
    elif tree[0] == "const":
        out.append(f"c{tree[1]}")
    elif tree[0] == "not":
        postfix(tree[1], pins, out)
        out.append("!")
    else:
        postfix(tree[1], pins, out)
        postfix(tree[2], pins, out)
        out.append({"and": "&", "or": "|", "xor": "^"}[tree[0]])
    return out


def evaluate(tree, values):
    kind = tree[0]
    if kind == "in":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def tree_inputs(tree, found):
    if tree[0] == "in":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for part in tree[1:]:
            tree_inputs(part, found)
    return found


# Verilog netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]


def read_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    items = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            items.append(("id", escaped))
        elif word is not None:
            items.append(("id", word))
        elif constant is not None:
            items.append(("const", constant))
        elif number is not None:
            items.append(("num", number))
        else:
            items.append(("sym", symbol))
    at = 0

    def take(kind=None, value=None):
        nonlocal at
        item = items[at] if at < len(items) else ("end", "")
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise ModelError(f"{path}: expected {value or kind}, found {item[1]} (token {at})")
        at += 1
        return item[1]

    def peek():
        return items[at] if at < len(items) else ("end", "")

    def expression():
        kind, value = peek()
        if kind == "sym" and value == ")":
            return []
        if kind == "sym" and value == "{":
            take()
            bits = expression()
            while peek() == ("sym", ","):
                take()
                bits += expression()
            take("sym", "}")
            return bits
        if kind == "const":
            take()
            return constant_bits(value)
        name = take("id")
        if peek() == ("sym", "["):
            take()
            high = take("num")
            if peek() == ("sym", ":"):
                take()
                low = take("num")
                take("sym", "]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
            take("sym", "]")
            return [f"{name}[{high}]"]
        return [("whole", name)]

    while peek()[0] != "end":
        take("id", "module")
        module = Module(take("id"))
        take("sym", "(")
        while peek() != ("sym", ")"):
            module.ports.append(take("id"))
            if peek() == ("sym", ","):
                take()
        take("sym", ")")
        take("sym", ";")
        while peek() != ("id", "endmodule"):
            keyword = take("id")
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take("num"))
                    take("sym", ":")
                    low = int(take("num"))
                    take("sym", "]")
                    width = (high, low)
                names = [take("id")]
                while peek() == ("sym", ","):
                    take()
                    names.append(take("id"))
                take("sym", ";")
                for name in names:
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if width:
                        module.widths[name] = width
                continue
            if keyword == "assign":
                left = expression()
                take("sym", "=")
                right = expression()
                take("sym", ";")
                module.assigns.append((left, right))
                continue
            instance = take("id")
            take("sym", "(")
            pins = {}
            while peek() != ("sym", ")"):
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                pins[pin] = expression()
                take("sym", ")")
                if peek() == ("sym", ","):
                    take()
            take("sym", ")")
            take("sym", ";")
            module.instances.append((keyword, instance, pins))
        take("id", "endmodule")
        modules[module.name] = module


def expand(module, bits):
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                out += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                out.append(name)
        else:
            out.append(bit)
    return out


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        low_index, high_index = min(high, low), max(high, low)
        return [f"{port}[{i}]" for i in range(low_index, high_index + 1)]
    return [port]


# flat list of leaf instances: (cell, name, {pin bit: net})
def flatten(modules, top):
    leaves = []
    aliases = {}

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    def walk(module, prefix, port_map):
        def net_name(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            for target, source in zip(left_bits, right_bits):
                aliases[net_name(target)] = net_name(source)
        for master, instance, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_map = {}
                for port, bits in pins.items():
                    bits = expand(module, bits)
                    names = port_bits(child, port)
                    if len(names) != len(bits):
                        raise ModelError(f"{prefix}{instance}.{port}: {len(names)} bits, connected to {len(bits)}")
                    for name, bit in zip(names, reversed(bits)):
                        child_map[name] = net_name(bit)
                walk(child, f"{prefix}{instance}/", child_map)
                continue
            connections = {}
            for pin, bits in pins.items():
                bits = expand(module, bits)
                if len(bits) == 1:
                    connections[pin] = net_name(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
            leaves.append((master, prefix + instance, connections))

    walk(modules[top], "", {})
    for index, (master, name, connections) in enumerate(leaves):
        leaves[index] = (master, name, {pin: resolve(net) for pin, net in connections.items()})
    return leaves


# model

class Builder:
    def __init__(self, cells, macros, leaves, top_module, clocks, held_states):
        self.cells = cells
        self.macros = macros
        self.leaves = leaves
        self.top = top_module
        self.clocks = clocks
        self.held_states = held_states
        self.net_ids = {}
        self.net_names = []
        self.sources = []
        self.nodes = []
        self.observed = []
        self.faults = []
        self.notes = defaultdict(int)
        self.warnings = []

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def virtual(self, name):
        return self.net("~" + name)

    def node(self, kind, out, inputs, program, owner, pins):
        self.nodes.append((kind, out, inputs, program, owner, pins))
        return len(self.nodes) - 1

    def build(self):
        top = self.top
        inputs = [bit for port in top.ports if top.directions.get(port) == "input" for bit in port_bits(top, port)]
        outputs = [bit for port in top.ports if top.directions.get(port) == "output" for bit in port_bits(top, port)]

        # drivers and loads of every net
        drivers = {}
        loads = defaultdict(list)
        for bit in inputs:
            drivers[bit] = ("port", bit, None)
        for index, (master, name, connections) in enumerate(self.leaves):
            outs, _ = self.pin_directions(master)
            for pin, net in connections.items():
                if pin in outs:
                    if net in drivers:
                        raise ModelError(f"net {net} has two drivers")
                    drivers[net] = ("cell", index, pin)
                else:
                    loads[net].append((index, pin))
        for bit in outputs:
            loads[bit].append(("port", bit))
        self.drivers = drivers
        self.loads = loads

        # clock network from the clock ports through buffers, inverters and clock gates
        clock_nets = {}
        stack = [(bit, bit, 0, ()) for bit in self.clocks if bit in inputs]
        clock_cells = set()
        self.flop_clock = {}
        while stack:
            net, root, parity, gates = stack.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = (root, parity, gates)
            for load in loads.get(net, []):
                if load[0] == "port":
                    self.warnings.append(f"clock net {net} drives port {load[1]}")
                    continue
                index, pin = load
                master, name, connections = self.leaves[index]
                cell = self.cell(master)
                if cell is None:
                    self.flop_clock[index] = (root, parity, gates)
                    continue
                if cell.gate_output and pin == cell.gate_clock:
                    stack.append((connections[cell.gate_output], root, parity, gates + (index,)))
                elif cell.state is not None:
                    self.flop_clock[index] = (root, parity, gates)
                elif len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    clock_cells.add(index)
                    tree = parse_function(cell.functions[cell.outputs[0]])
                    inverting = evaluate(tree, {cell.inputs[0]: 0}) == 1
                    stack.append((connections[cell.outputs[0]], root, parity ^ inverting, gates))
                else:
                    self.warnings.append(f"clock net {net} drives {name}.{pin} ({master})")
        self.clock_nets = clock_nets
        self.clock_cells = clock_cells
        for index, (root, parity, gates) in self.flop_clock.items():
            if parity:
                self.warnings.append(f"{self.leaves[index][1]} is clocked on an inverted {root}")

        # sources: ports, then every cell in turn
        self.pin_site = {}
        for bit in inputs:
            net = self.net(bit)
            if bit in self.clocks:
                continue
            self.sources.append((net, "pi", bit))
            self.pin_site[("port", bit)] = ("stem", net)
        for net_name in list(drivers) + [n for n in loads if n not in drivers]:
            if net_name.startswith("1'b"):
                self.sources.append((self.net(net_name), "const" + net_name[-1], net_name))
        for net_name in loads:
            if net_name not in drivers and not net_name.startswith("1'b") and net_name not in clock_nets:
                self.sources.append((self.net(net_name), "x", "undriven " + net_name))
                self.warnings.append(f"net {net_name} has no driver")

        self.scan_flops = []
        self.unscanned = []
        self.gate_enable_net = {}
        for index, (master, name, connections) in enumerate(self.leaves):
            cell = self.cell(master)
            if cell is not None and cell.gate_output:
                self.add_clock_gate(index)
        for index, (master, name, connections) in enumerate(self.leaves):
            if index in clock_cells:
                self.notes["clock network cells"] += 1
                continue
            cell = self.cell(master)
            if cell is None:
                self.add_macro(index)
            elif cell.gate_output:
                continue
            elif cell.state is None:
                self.add_combinational(index)
            elif cell.state["kind"] == "latch":
                self.add_latch(index)
            else:
                self.add_flop(index)
        for bit in outputs:
            node = self.node("po", self.virtual("po:" + bit), [self.net(bit)], ["i0"], ("port", bit), ["A"])
            self.observed.append((self.nodes[node][1], "po", bit))
            self.pin_site[("port", bit, "A")] = ("branch", [(node, 0)])

    def pin_directions(self, master):
        cell = self.cell(master)
        if cell is not None:
            return set(cell.outputs), set(cell.inputs)
        pins = self.macros.get(master)
        if pins is None:
            raise ModelError(f"no Liberty cell or macro for {master}")
        outs = set()
        ins = set()
        for pin, (direction, width) in pins.items():
            names = [pin] if width == 1 else [f"{pin}[{i}]" for i in range(width)]
            (outs if direction == "output" else ins).update(names)
        return outs, ins

    def cell(self, master):
        return None if master in self.macros else self.cells[master]

    def input_nets(self, connections, pins):
        return [self.net(connections[pin]) for pin in pins]

    def add_combinational(self, index):
        master, name, connections = self.leaves[index]
        cell = self.cell(master)
        for pin in cell.outputs:
            if pin not in connections:
                continue
            tree = parse_function(cell.functions[pin])
            pins = tree_inputs(tree, [])
            program = postfix(tree, pins, [])
            node = self.node("comb", self.net(connections[pin]), self.input_nets(connections, pins), program,
                             ("cell", index), pins)
            self.pin_site[("cell", index, pin)] = ("stem", self.nodes[node][1])
            if not pins:
                self.sources.append((self.nodes[node][1], "const" + program[0][1], name))
                self.nodes[node] = None
            for position, input_pin in enumerate(pins):
                self.pin_site.setdefault(("cell", index, input_pin), ("branch", []))[1].append((node, position))

    def add_latch(self, index):
        master, name, connections = self.leaves[index]
        cell = self.cell(master)
        state = cell.state
        data = parse_function(state["data_in"])
        for pin in cell.outputs:
            if pin not in connections:
                continue
            tree = substitute(parse_function(cell.functions[pin]),
                              {state["vars"][0]: data, state["vars"][1]: ("not", data)})
            pins = tree_inputs(tree, [])
            node = self.node("comb", self.net(connections[pin]), self.input_nets(connections, pins),
                             postfix(tree, pins, []), ("cell", index), pins)
            self.pin_site[("cell", index, pin)] = ("stem", self.nodes[node][1])
            for position, input_pin in enumerate(pins):
                self.pin_site.setdefault(("cell", index, input_pin), ("branch", []))[1].append((node, position))
        self.notes["lockup latches, transparent in the model"] += 1

    def add_clock_gate(self, index):
        master, name, connections = self.leaves[index]
        cell = self.cell(master)
        pins = [pin for pin in cell.gate_enable if pin in connections]
        program = ["i0"] + [op for position in range(1, len(pins)) for op in (f"i{position}", "|")]
        node = self.node("comb", self.virtual("enable:" + name), self.input_nets(connections, pins), program,
                         ("cell", index), pins)
        for position, pin in enumerate(pins):
            self.pin_site[("cell", index, pin)] = ("branch", [(node, position)])
        self.gate_enable_net[index] = self.nodes[node][1]

    def add_flop(self, index):
        master, name, connections = self.leaves[index]
        cell = self.cell(master)
        state = cell.state
        clock = self.flop_clock.get(index)
        scanned = "SE" in cell.inputs and "SI" in cell.inputs
        outputs = [pin for pin in cell.outputs if pin in connections]
        held = self.held_states.get(name)
        if scanned and clock is None:
            raise ModelError(f"scan flop {name} has no clock from a clock port")
        if not scanned or len(outputs) != 1:
            # unscanned flops hold their state through capture and are not observed
            root = clock[0] if clock else "none"
            for pin in outputs:
                net = self.net(connections[pin])
                value = held.get(pin) if held else None
                if value is not None:
                    self.sources.append((net, f"const{value}", f"held {name}"))
                else:
                    self.sources.append((net, "hold", f"{root} {name}"))
                self.pin_site[("cell", index, pin)] = ("stem", net)
            pins = [pin for pin in cell.inputs if pin in connections and pin != cell.clock_pin
                    and self.is_data_pin(cell, pin, connections)]
            node = self.node("sink", self.virtual("sink:" + name), self.input_nets(connections, pins),
                             ["c0"], ("cell", index), pins)
            for position, pin in enumerate(pins):
                self.pin_site[("cell", index, pin)] = ("branch", [(node, position)])
            self.notes[f"unscanned flops on {root}"] += 1
            # the value each output takes at the next edge, for flops whose input is constant in test
            if state["kind"] == "ff" and held is None:
                next_state = parse_function(state["next_state"])
                for pin in outputs:
                    captured = substitute(parse_function(cell.functions[pin]),
                                          {state["vars"][0]: next_state, state["vars"][1]: ("not", next_state)})
                    data = tree_inputs(captured, [])
                    following = self.node("next", self.virtual(f"next:{name}:{pin}"),
                                          self.input_nets(connections, data), postfix(captured, data, []),
                                          ("cell", index), data)
                    self.unscanned.append((self.net(connections[pin]), root, following))
            return

        # scan flop: its output is a pseudo input, and what it captures a pseudo output
        pin = outputs[0]
        net = self.net(connections[pin])
        self.sources.append((net, "ppi", name))
        self.pin_site[("cell", index, pin)] = ("stem", net)
        next_state = parse_function(state["next_state"])
        captured = substitute(parse_function(cell.functions[pin]),
                              {state["vars"][0]: next_state, state["vars"][1]: ("not", next_state)})
        pins = tree_inputs(captured, [])
        enables = [self.gate_enable_net[gate] for gate in clock[2]]
        input_nets = self.input_nets(connections, pins) + [net] + enables
        program = postfix(captured, pins, [])
        if enables:
            hold = len(pins)
            enable_program = [f"i{hold + 1}"] + [op for k in range(1, len(enables)) for op in (f"i{hold + 1 + k}", "&")]
            program = enable_program + program + ["&"] + enable_program + ["!", f"i{hold}", "&", "|"]
        node = self.node("capture", self.virtual("capture:" + name), input_nets, program, ("cell", index),
                         pins + ["<state>"] + ["<enable>"] * len(enables))
        for position, input_pin in enumerate(pins):
            self.pin_site[("cell", index, input_pin)] = ("branch", [(node, position)])
        self.observed.append((self.nodes[node][1], "ppo", name))
        self.scan_flops.append((index, net, connections))

    def is_data_pin(self, cell, pin, connections):
        return connections[pin] not in self.clock_nets

    def add_macro(self, index):
        master, name, connections = self.leaves[index]
        outs, ins = self.pin_directions(master)
        # read data is forced to zero behind the macro in test mode, so the macro's own outputs are taken as 0
        for pin in sorted(outs):
            if pin in connections:
                net = self.net(connections[pin])
                self.sources.append((net, "const0", f"sram {name}"))
                self.pin_site[("cell", index, pin)] = ("stem", net)
        pins = [pin for pin in sorted(ins) if pin in connections and connections[pin] not in self.clock_nets]
        node = self.node("sram", self.virtual("sram:" + name), self.input_nets(connections, pins), ["c0"],
                         ("cell", index), pins)
        for position, pin in enumerate(pins):
            self.pin_site[("cell", index, pin)] = ("branch", [(node, position)])
        self.notes["SRAM macros, read data taken as 0"] += 1


# scan chains, traced back from each scan flop through buffers, inverters and latches
def trace_chains(builder, scan_in, scan_out):
    leaves = builder.leaves
    by_index = {index: (net, connections) for index, net, connections in builder.scan_flops}
    previous = {}
    for index, (net, connections) in by_index.items():
        si = connections["SI"]
        inverted = 0
        while True:
            driver = builder.drivers.get(si)
            if driver is None:
                raise ModelError(f"no driver on the scan input of {leaves[index][1]}")
            if driver[0] == "port":
                previous[index] = ("port", driver[1], inverted)
                break
            master, name, conn = leaves[driver[1]]
            if driver[1] in by_index:
                previous[index] = ("flop", driver[1], inverted)
                break
            cell = builder.cell(master)
            if cell is None or len(cell.inputs) - (1 if cell.state and cell.state["kind"] == "latch" else 0) != 1:
                raise ModelError(f"scan path of {leaves[index][1]} passes through {name} ({master})")
            data_pin = [pin for pin in cell.inputs if conn.get(pin) not in builder.clock_nets][0]
            if cell.state is None:
                tree = parse_function(cell.functions[driver[2]])
                inverted ^= evaluate(tree, {data_pin: 0})
            si = conn[data_pin]
    following = {}
    for index, (kind, source, inverted) in previous.items():
        following.setdefault((kind, source), []).append(index)
    chains = []
    for port in scan_in:
        order = []
        inversion = []
        key = ("port", port)
        while key in following:
            nexts = following[key]
            if len(nexts) != 1:
                raise ModelError(f"{key} feeds {len(nexts)} scan inputs")
            index = nexts[0]
            order.append(index)
            inversion.append(previous[index][2])
            key = ("flop", index)
        chains.append((port, order, inversion))
    traced = sum(len(order) for _, order, _ in chains)
    if traced != len(by_index):
        raise ModelError(f"chains from {len(scan_in)} scan inputs hold {traced} of {len(by_index)} scan flops")
    # polarity from each chain's last flop to its scan_out port
    ends = []
    for port in scan_out:
        net = port
        inverted = 0
        while True:
            driver = builder.drivers.get(net)
            if driver is None or driver[0] == "port":
                raise ModelError(f"{port} is not driven by a scan flop")
            master, name, conn = leaves[driver[1]]
            if driver[1] in by_index:
                break
            cell = builder.cell(master)
            data_pin = [pin for pin in cell.inputs if conn.get(pin) not in builder.clock_nets][0]
            if cell.state is None:
                inverted ^= evaluate(parse_function(cell.functions[driver[2]]), {data_pin: 0})
            net = conn[data_pin]
        ends.append((port, driver[1], inverted))
    return chains, ends


# faults on every cell pin and port outside the clock network, collapsed by equivalence
def fault_list(builder):
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            parent[key] = parent.get(parent[key], parent[key])
            key = parent[key]
        return key

    def union(keep, drop):
        keep, drop = find(keep), find(drop)
        if keep != drop:
            parent[drop] = keep

    sites = builder.pin_site
    keys = []
    for site_key in sites:
        for value in (0, 1):
            keys.append((site_key, value))
            parent[(site_key, value)] = (site_key, value)

    # a branch alone on its net is the stem
    net_loads = defaultdict(list)
    stem_of = {}
    for site_key, (kind, data) in sites.items():
        if kind == "stem":
            stem_of[data] = site_key
    for site_key, (kind, data) in sites.items():
        if kind == "branch" and data:
            node = builder.nodes[data[0][0]]
            net_loads[node[2][data[0][1]]].append(site_key)
    for net, branch_keys in net_loads.items():
        if len(branch_keys) == 1 and net in stem_of:
            for value in (0, 1):
                union((stem_of[net], value), (branch_keys[0], value))

    # an input stuck at a value that fixes a one-output cell's output is that output's fault
    forcing = {}
    for index, (master, name, connections) in enumerate(builder.leaves):
        cell = builder.cell(master)
        if cell is None or cell.state is not None or cell.gate_output or index in builder.clock_cells:
            continue
        outs = [pin for pin in cell.outputs if pin in connections]
        if len(outs) != 1 or len(cell.outputs) != 1:
            continue
        key = master
        if key not in forcing:
            tree = parse_function(cell.functions[outs[0]])
            pins = tree_inputs(tree, [])
            table = {}
            for pin in pins:
                others = [p for p in pins if p != pin]
                for value in (0, 1):
                    results = set()
                    for combination in range(1 << len(others)):
                        values = {p: (combination >> k) & 1 for k, p in enumerate(others)}
                        values[pin] = value
                        results.add(evaluate(tree, values))
                    if len(results) == 1:
                        table[(pin, value)] = results.pop()
            forcing[key] = table
        for (pin, value), result in forcing[key].items():
            if ("cell", index, pin) in sites and ("cell", index, outs[0]) in sites:
                union((("cell", index, outs[0]), result), (("cell", index, pin), value))

    classes = defaultdict(list)
    for key in keys:
        classes[find(key)].append(key)
    return classes


def site_label(builder, site_key):
    if site_key[0] == "port":
        return site_key[1] if len(site_key) == 2 else f"{site_key[1]}(out)"
    master, name, _ = builder.leaves[site_key[1]]
    return f"{name}/{site_key[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-in", required=True, help="scan input port, bus name")
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--state", action="append", default=[],
                        help="INSTANCE:PIN=VALUE, an unscanned flop output with a known value in test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        raise ModelError(f"no module {args.top}")
    leaves = flatten(modules, args.top)

    macros = {}
    for path in args.macro_lib:
        macros[Path(path).stem] = macro_pins(path)
    wanted = {}
    for master, _, _ in leaves:
        if master in macros:
            continue
        found = CELL_SUFFIX.search(master)
        if not found:
            raise ModelError(f"cell {master} is neither a kit cell nor a macro")
        wanted.setdefault(VT_FILES[found.group(1)], set()).add(master)
    cells = {}
    for vt, names in wanted.items():
        for path in sorted(Path(args.liberty_dir).glob(f"asap7sc7p5t_*_{vt}_{args.corner}_*.lib*")):
            read_liberty(path, names, cells)
        missing = names - set(cells)
        if missing:
            raise ModelError(f"no Liberty function for {sorted(missing)[:5]}")

    held = defaultdict(dict)
    for item in args.state:
        target, value = item.rsplit("=", 1)
        instance, pin = target.rsplit(":", 1)
        held[instance][pin] = int(value)

    top = modules[args.top]
    builder = Builder(cells, macros, leaves, top, args.clock, held)
    builder.build()
    missing_states = set(held) - {name for _, name, _ in leaves}
    if missing_states:
        raise ModelError(f"no instance {sorted(missing_states)[0]} for a held state")

    scan_in = port_bits(top, args.scan_in)
    scan_out = port_bits(top, args.scan_out)
    chains, ends = trace_chains(builder, scan_in, scan_out)
    classes = fault_list(builder)

    out = Path(args.out)
    with open(out, "w") as handle:
        write = handle.write
        nodes = [node for node in builder.nodes]
        live = [i for i, node in enumerate(nodes) if node is not None]
        renumber = {old: new for new, old in enumerate(live)}
        write(f"nets {len(builder.net_names)}\n")
        for net, name in enumerate(builder.net_names):
            write(f"n {net} {name}\n")
        for net, kind, label in builder.sources:
            write(f"s {net} {kind} {label.replace(' ', '|')}\n")
        for old in live:
            kind, out_net, inputs, program, owner, pins = nodes[old]
            write(f"g {kind} {out_net} {len(inputs)} {' '.join(map(str, inputs))} {len(program)} {' '.join(program)}\n")
        for net, kind, label in builder.observed:
            write(f"o {net} {kind} {label}\n")
        for net, root, following in builder.unscanned:
            write(f"h {net} {root} {renumber[following]}\n")
        for chain, (port, order, inversion) in enumerate(chains):
            flops = " ".join(f"{builder.net_ids[builder.leaves[i][2][[p for p in builder.cell(builder.leaves[i][0]).outputs if p in builder.leaves[i][2]][0]]]}:{inv}"
                             for i, inv in zip(order, inversion))
            write(f"c {chain} {port} {ends[chain][0]}:{ends[chain][2]} {len(order)} {flops}\n")
        count = 0
        for representative, members in classes.items():
            site_key, value = representative
            kind, data = builder.pin_site[site_key]
            if kind == "branch":
                data = [(renumber[node], position) for node, position in data if nodes[node] is not None]
                if not data:
                    continue
                where = "b " + str(len(data)) + " " + " ".join(f"{node} {position}" for node, position in data)
            else:
                where = f"s {data}"
            write(f"f {value} {len(members)} {site_label(builder, site_key)} {where}\n")
            count += 1
    for note, value in sorted(builder.notes.items()):
        print(f"atpg_model {args.top}: {value} {note}")
    for warning in builder.warnings[:20]:
        print(f"atpg_model {args.top}: warning: {warning}")
    flops = sum(len(order) for _, order, _ in chains)
    print(f"atpg_model {args.top}: {len(leaves)} instances, {len(live)} model nodes, {len(builder.sources)} sources, "
          f"{len(chains)} chains of {min(len(o) for _, o, _ in chains)} to {max(len(o) for _, o, _ in chains)} "
          f"scan flops ({flops} in all), {count} collapsed faults of "
          f"{sum(len(m) for m in classes.values())}")


if __name__ == "__main__":
    try:
        main()
    except ModelError as error:
        print(f"atpg_model: {error}")
        sys.exit(1)
