#!/usr/bin/env python3
# Scan chain description from the flow's chain reports, traced through the netlist

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(Path(path).read_text()))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found {item[1] or 'the end'}"
                               f" (token {self.at})")
        self.at += 1
        return item[1]

    def range(self):
        if self.peek() != ("sym", "["):
            return None
        self.take("sym", "[")
        high = int(self.take("num"))
        self.take("sym", ":")
        low = int(self.take("num"))
        self.take("sym", "]")
        return (high, low)

    # one connection: a net, a bit of a bus, a constant, a concatenation or nothing
    def expression(self):
        kind, value = self.peek()
        if kind == "sym" and value == ")":
            return []
        if kind == "sym" and value == "{":
            self.take()
            bits = self.expression()
            while self.peek() == ("sym", ","):
                self.take()
                bits += self.expression()
            self.take("sym", "}")
            return bits
        if kind == "const":
            self.take()
            return [None]
        name = self.take("id")
        if self.peek() == ("sym", "["):
            self.take()
            index = self.take("num")
            self.take("sym", "]")
            return [f"{name}[{index}]"]
        return [name]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("id", "module")
            module = Module(self.take("id"))
            self.take("sym", "(")
            while self.peek() != ("sym", ")"):
                module.ports.append(self.take("id"))
                if self.peek() == ("sym", ","):
                    self.take()
            self.take("sym", ")")
            self.take("sym", ";")
            while self.peek() != ("id", "endmodule"):
                self.statement(module)
            self.take("id", "endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.take("id")
        if keyword in ("input", "output", "inout", "wire"):
            width = self.range()
            names = [self.take("id")]
            while self.peek() == ("sym", ","):
                self.take()
                names.append(self.take("id"))
            self.take("sym", ";")
            for name in names:
                if keyword != "wire":
                    module.directions[name] = keyword
                if width:
                    module.widths[name] = width
            return
        if keyword == "assign":
            raise NetlistError(f"{self.path}: assign statements are not read (module {module.name})")
        instance = self.take("id")
        self.take("sym", "(")
        pins = {}
        while self.peek() != ("sym", ")"):
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            pins[pin] = self.expression()
            self.take("sym", ")")
            if self.peek() == ("sym", ","):
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        module.instances[instance] = (keyword, pins)


# output pins of the library cells, read from their models
def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            name = CELL_SUFFIX.sub("", match.group(1))
            pins = set()
            body = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", match.group(2))
            for declaration in re.finditer(r"\boutput\b(.*?)(?=\b(?:input|output|inout)\b|[;)])", body, re.S):
                pins.update(re.findall(r"\w+", declaration.group(1)))
            outputs[name] = pins
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}

    # bits of an instance's pins, from the least significant
    def pin_bits(self, master, pin, bits):
        if master in self.modules and pin not in self.modules[master].widths:
            if len(bits) != 1:
                raise NetlistError(f"{master}.{pin} has one bit, connected to {len(bits)}")
            return [(pin, bits[0])]
        if len(bits) == 1 and master not in self.modules:
            return [(pin, bits[0])]
        if master in self.modules:
            high, low = self.modules[master].widths[pin]
            if abs(high - low) + 1 != len(bits):
                raise NetlistError(f"{master}.{pin} has {abs(high - low) + 1} bits, connected to {len(bits)}")
        return [(f"{pin}[{index}]", net) for index, net in enumerate(reversed(bits))]

    def index(self, name):
        if name in self.drivers:
            return
        module = self.modules[name]
        drivers = {}
        for port, direction in module.directions.items():
            if direction != "input":
                continue
            high, low = module.widths.get(port, (None, None))
            bits = [port] if high is None else [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                drivers[bit] = ("port", bit)
        for instance, (master, pins) in module.instances.items():
            if master in self.modules:
                outputs = {p for p, d in self.modules[master].directions.items() if d == "output"}
            elif CELL_SUFFIX.sub("", master) in self.outputs:
                outputs = self.outputs[CELL_SUFFIX.sub("", master)]
            else:
                raise NetlistError(f"{name}: no model of {master} ({instance})")
            for pin, bits in pins.items():
                for bit_pin, net in self.pin_bits(master, pin, bits):
                    if net is None:
                        continue
                    if pin in outputs:
                        if net in drivers:
                            raise NetlistError(f"{name}: net {net} has two drivers")
                        drivers[net] = (instance, bit_pin)
        self.drivers[name] = drivers

    def driver(self, module, net):
        self.index(module)
        if net not in self.drivers[module]:
            raise NetlistError(f"{module}: net {net} has no driver")
        return self.drivers[module][net]

    def connection(self, module, instance, pin):
        master, pins = self.modules[module].instances[instance]
        base = pin.split("[")[0]
        for bit_pin, net in self.pin_bits(master, base, pins.get(base, [])):
            if bit_pin == pin:
                return net
        raise NetlistError(f"{module}: pin {pin} of {instance} is not connected")

    def master(self, module, instance):
        return self.modules[module].instances[instance][0]


def kind_of(master):
    base = CELL_SUFFIX.sub("", master)
    for prefix, kind in (("SDFH", "flop"), ("DLL", "lockup"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("CKINV", "inverter"), ("ICG", "gate")):
        if base.startswith(prefix):
            return kind
    return "other"


# Follows a net back through buffers and inverters to a port of its module or to the
# output of another cell. Returns that end and the number of inversions passed.
def through_buffers(design, module, net):
    inversions = 0
    for _ in range(1000):
        instance, pin = design.driver(module, net)
        if instance == "port":
            return ("port", pin), inversions
        kind = kind_of(design.master(module, instance))
        if kind not in ("buffer", "inverter"):
            return (instance, pin), inversions
        inversions += kind == "inverter"
        net = design.connection(module, instance, "A")
    raise NetlistError(f"{module}: buffer loop at {net}")


# The root of a clock pin: the port or clock gate reached through the buffer tree
def clock_root(design, path, module, net):
    end, _ = through_buffers(design, module, net)
    if end[0] == "port":
        return f"{path}{end[1]}"
    return f"{path}{end[0]}"


# A chain traced from an output port back to its input port. Elements come in
# shift order, each as (path, instance, kind, clock root).
def trace(design, module, out_port, problems, path=""):
    elements = []
    inverters = 0
    net = out_port
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{path}{out_port}: the chain loops at net {net}")
        seen.add(net)
        instance, pin = design.driver(module, net)
        if instance == "port":
            elements.reverse()
            return pin, elements, inverters
        master = design.master(module, instance)
        kind = kind_of(master)
        if master in design.modules:
            if not pin.startswith("scan_out["):
                raise NetlistError(f"{path}{out_port}: reaches {instance} at {pin}, not a scan output")
            inner_in, inner, inner_inverters = trace(design, master, pin, problems, f"{path}{instance}/")
            if not inner_in.startswith("scan_in["):
                raise NetlistError(f"{path}{instance}/{pin} traces back to {inner_in}, not a scan input")
            # a clock that enters the block at a port is named by its root outside
            block_ports = {f"{path}{instance}/{port}": port for port in design.modules[master].ports}
            inner = [(inner_path, name, kind,
                      clock_root(design, path, module, design.connection(module, instance, block_ports[clock]))
                      if clock in block_ports else clock)
                     for inner_path, name, kind, clock in inner]
            elements.extend(reversed(inner))
            inverters += inner_inverters
            net = design.connection(module, instance, inner_in)
        elif kind == "flop" and pin == "QN":
            clock = clock_root(design, path, module, design.connection(module, instance, "CLK"))
            elements.append((path, instance, "flop", clock))
            enable, inversions = through_buffers(design, module, design.connection(module, instance, "SE"))
            if enable != ("port", "scan_en") or inversions % 2:
                problems.append(f"{path}{instance}: SE comes from {'.'.join(enable)}, not scan_en through buffers")
            net = design.connection(module, instance, "SI")
        elif kind == "lockup" and pin == "Q":
            clock = clock_root(design, path, module, design.connection(module, instance, "CLK"))
            elements.append((path, instance, "lockup", clock))
            net = design.connection(module, instance, "D")
        elif kind in ("buffer", "inverter"):
            inverters += kind == "inverter"
            net = design.connection(module, instance, "A")
        else:
            raise NetlistError(f"{path}{out_port}: the chain passes through {instance} ({master}) at {pin}")


# rows of a chain report: chain -> [(instance, kind, clock)]
def read_report(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "kind", "clock"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in ("flop", "lockup", "block"):
                raise NetlistError(f"{path}:{number}: unreadable line")
            name = re.sub(r"\\([\[\]])", r"\1", fields[2])
            chains.setdefault(int(fields[0]), []).append((name, fields[3], fields[4]))
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan chain description, traced through the netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's own last")
    parser.add_argument("--cells", action="append", default=[], help="cell models, for their output pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=REPORT",
                        help="a hardened block and its own chain report")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(Parser(path).modules())
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    design = Design(modules, cell_outputs(arguments.cells))
    if not design.outputs:
        raise NetlistError("no cell models read")

    # expected order: the level's report, in which a block row stands for that
    # instance's chain as its own report gives it
    report = read_report(arguments.report)
    partitions = {}
    for entry in arguments.partition:
        module, path = entry.split("=", 1)
        partitions[module] = read_report(path)

    def expected_chain(chain):
        expected = []
        for name, kind, clock in report.get(chain, []):
            if kind != "block":
                expected.append(("", name, kind, clock))
                continue
            match = re.fullmatch(r"([^/]+)/scan_out\[(\d+)\]", name)
            if not match or match.group(1) not in modules[arguments.top].instances:
                raise NetlistError(f"{arguments.report}: block row {name} names no instance's scan_out")
            master = modules[arguments.top].instances[match.group(1)][0]
            if master not in partitions:
                raise NetlistError(f"{arguments.report}: no chain report for {master}")
            expected += [(f"{match.group(1)}/", inner, inner_kind, inner_clock)
                         for inner, inner_kind, inner_clock in partitions[master].get(int(match.group(2)), [])]
        return expected

    problems = []
    rows = []
    summary = []
    for chain in range(arguments.chains):
        head, elements, inverters = trace(design, arguments.top, f"scan_out[{chain}]", problems)
        if head != f"scan_in[{chain}]":
            problems.append(f"chain {chain}: scan_out[{chain}] traces back to {head}")
        expected = expected_chain(chain)
        traced = [(path, name, kind) for path, name, kind, _ in elements]
        if traced != [(path, name, kind) for path, name, kind, _ in expected]:
            mismatch = next((i for i, (a, b) in enumerate(zip(traced, expected)) if a != b[:3]),
                            min(len(traced), len(expected)))
            problems.append(f"chain {chain}: the netlist and the reports differ at element {mismatch}"
                            f" ({len(traced)} traced, {len(expected)} reported)")

        # clock branches and lockups, as traced
        flops = 0
        lockups = 0
        previous = None
        latched = False
        for position, (path, name, kind, clock) in enumerate(elements):
            if kind == "lockup":
                lockups += 1
                latched = True
                if previous and clock != previous[3]:
                    problems.append(f"chain {chain}: lockup {path}{name} is on {clock}, its flop on {previous[3]}")
            else:
                if previous and previous[0] != path and not latched:
                    problems.append(f"chain {chain}: {path}{name} enters a block without a lockup latch")
                if previous and clock != previous[3] and not latched:
                    problems.append(f"chain {chain}: {path}{name} changes clock branch without a lockup latch")
                previous = (path, name, kind, clock)
                latched = False
                flops += 1
            rows.append((chain, position, f"{path}{name}", kind, clock))
        if not latched:
            problems.append(f"chain {chain}: no lockup latch in front of scan_out[{chain}]")
        inverted = (flops + inverters) % 2
        summary.append((chain, flops, lockups, inverters, inverted))

    # every scan flop on a chain, and every clock gate's SE on scan_en
    def scan_flops(name):
        count = 0
        for instance, (master, _) in modules[name].instances.items():
            if master in modules:
                count += scan_flops(master)
                enable, inversions = through_buffers(design, name, design.connection(name, instance, "scan_en"))
                if enable != ("port", "scan_en") or inversions % 2:
                    problems.append(f"{name}: {instance} takes scan_en from {'.'.join(enable)}")
            elif kind_of(master) == "flop":
                count += 1
            elif kind_of(master) == "gate":
                enable, inversions = through_buffers(design, name, design.connection(name, instance, "SE"))
                if enable != ("port", "scan_en") or inversions % 2:
                    problems.append(f"{name}: clock gate {instance} takes SE from {'.'.join(enable)}")
        return count
    total = scan_flops(arguments.top)
    if total != sum(s[1] for s in summary):
        problems.append(f"{sum(s[1] for s in summary)} of {total} scan flops are on the chains")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chain_order.tsv", "w") as table:
        table.write("chain\tposition\telement\tkind\tclock\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tscan_in\tscan_out\tflops\tlockups\tinverters\tpolarity\n")
        for chain, flops, lockups, inverters, inverted in summary:
            polarity = "inverted" if inverted else "true"
            table.write(f"{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{flops}\t{lockups}\t{inverters}\t{polarity}\n")

    # one word a chain for the testbench: bit 31 marks an inverted chain
    with open(out / "expected.mem", "w") as memory:
        for chain, flops, _, _, inverted in summary:
            memory.write(f"{(inverted << 31) | flops:08x}\n")

    lengths = [flops for _, flops, _, _, _ in summary]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    print(f"chains {arguments.top}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
          f" ({spread:.1%} apart), {sum(s[2] for s in summary)} lockup latches,"
          f" {sum(s[4] for s in summary)} inverted")
    for problem in problems[:40]:
        print(f"chains {arguments.top}: {problem}")
    if problems:
        print(f"chains {arguments.top}: {len(problems)} problems")
        return 1
    print(f"chains {arguments.top}: every chain matches its report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"chains: {error}")
        sys.exit(1)
