#!/usr/bin/env python3
# Cells and area of each unit in a routed netlist, with the cells the flow added traced to their units

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
DECLARATION = ("wire", "assign", "supply0", "supply1", "tri")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Names the flow gives to the cells it adds
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|sram_clock_buffer_)")
LOCKUP = re.compile(r"scan_lockup_")
HOLD = re.compile(r"hold\d+$")

OUTSIDE = "(ports)"
SHARED = "shared"


class NetlistError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace").read()
    return Path(path).read_text(errors="replace")


def read_lef(path, cells):
    """Adds each macro's area and pin directions from a LEF file."""
    name = None
    pin = None
    for line in open_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells.setdefault(name, {"area": None, "outputs": set(), "inputs": set(), "macro": False})
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            cells[name]["macro"] = words[1] == "BLOCK"
        elif words[0] == "SIZE" and pin is None:
            cells[name]["area"] = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            kind = "outputs" if words[1] in ("OUTPUT", "INOUT") else "inputs"
            cells[name][kind].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def read_liberty(path, cells):
    """Adds each cell's area and pin directions from a Liberty file."""
    text = open_text(path)
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        entry = cells.setdefault(match.group(1), {"area": None, "outputs": set(), "inputs": set(), "macro": False})
        entry["macro"] |= bool(re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body))
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        if area:
            entry["area"] = float(area.group(1))
        for pin, direction in re.findall(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)", body):
            entry["outputs" if direction in ("output", "inout") else "inputs"].add(pin)


def is_output(view, pin):
    """Whether a pin of a cell drives its net; a bus pin is named bit by bit in LEF."""
    return pin in view["outputs"] or any(name.startswith(pin + "[") for name in view["outputs"])


def bits(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for word in NET.findall(expression):
        if "'" in word:
            nets.append(None)
            continue
        word = re.sub(r"\s+", "", word) if not word.startswith("\\") else word
        if word in widths:
            high, low = widths[word]
            step = -1 if high >= low else 1
            nets.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(word.lstrip("\\"))
    return nets


def read_netlist(path, top):
    """Ports and instances of module top: (inputs, outputs, {instance: (cell, {pin: [nets]})})."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise NetlistError(f"{path} has no module {top}")

    statements = body.group(1).split(";")[1:]
    widths = {}
    inputs = set()
    outputs = set()
    instances = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            span = RANGE.search(statement)
            names = RANGE.sub(" ", statement).split()[1:]
            for name in names:
                name = name.strip(",")
                if span:
                    widths[name] = (int(span.group(1)), int(span.group(2)))
                    nets = bits(name, widths)
                else:
                    nets = [name]
                (inputs if word == "input" else outputs).update(nets)
            continue
        if word in DECLARATION:
            span = RANGE.search(statement)
            if span:
                for name in RANGE.sub(" ", statement).split()[1:]:
                    widths[name.strip(",")] = (int(span.group(1)), int(span.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        pins = {pin: bits(expression, widths) for pin, expression in CONNECTION.findall(match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return inputs, outputs, instances


def unit_of(name, top, split):
    """The unit that a named instance belongs to, from its hierarchical name."""
    parts = name.split(".")
    if len(parts) == 1:
        return name if "$" not in name else top
    if parts[0] in split and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description="Cells and area of each unit of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="the module of the level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for areas and pin directions")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for areas and pin directions")
    parser.add_argument("--split", nargs="*", default=[], help="units counted by their own subunits")
    parser.add_argument("--join", nargs="*", default=[],
                        help="prefixes of numbered copies counted as one unit, as u_out for u_out0 to u_out3")
    arguments = parser.parse_args()

    if not arguments.lef and not arguments.liberty:
        print("unit_size: give LEF or Liberty files for the cells' areas")
        return 1

    cells = {}
    try:
        for path in arguments.lef:
            read_lef(path, cells)
        for path in arguments.liberty:
            read_liberty(path, cells)
        inputs, outputs, instances = read_netlist(arguments.netlist, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"unit_size: {error}")
        return 1

    missing = sorted({cell for cell, _ in instances.values() if cell in cells and cells[cell]["area"] is None})
    if missing:
        print(f"unit_size: no area for {', '.join(missing)}")
        return 1

    # Drivers and loads of each net. A pin of a cell with no view is taken as an
    # output when nothing else drives its net, which holds for hardened blocks.
    drivers = defaultdict(list)
    loads = defaultdict(list)
    blocks = {name for name, (cell, _) in instances.items() if cell not in cells}
    for name, (cell, pins) in instances.items():
        if name in blocks:
            continue
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if is_output(cells[cell], pin):
                    drivers[net].append(name)
                else:
                    loads[net].append(name)
    for net in inputs:
        drivers[net].append(OUTSIDE)
    for net in outputs:
        loads[net].append(OUTSIDE)
    for name in blocks:
        for pin, nets in instances[name][1].items():
            for net in nets:
                if net is not None:
                    (loads if drivers[net] else drivers)[net].append(name)

    # Instances that carry their unit in their name
    named = {}
    for name, (cell, _) in instances.items():
        if PHYSICAL_ONLY.match(cell):
            continue
        if name in blocks or "." in name or "$" in name:
            unit = unit_of(name, arguments.top, set(arguments.split))
            for prefix in arguments.join:
                unit = re.sub(r"^" + re.escape(prefix) + r"\d+", prefix + "N", unit)
            named[name] = unit
        elif CLOCK_TREE.match(name):
            named[name] = "clock tree"
        elif LOCKUP.match(name):
            named[name] = "scan lockup latches"
    ends = {"clock tree", "scan lockup latches", OUTSIDE} | {named[name] for name in blocks}

    # Units reached from each added cell, forward to the registers it feeds and back to those feeding it
    def reach(edges_out, edges_in):
        found = {}
        for first in instances:
            if first in named or first in found or PHYSICAL_ONLY.match(instances[first][0]):
                continue
            stack = [(first, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    units = set()
                    for net in edges_out(name):
                        for other in edges_in[net]:
                            if other == OUTSIDE:
                                units.add(OUTSIDE)
                            elif other in named:
                                units.add(named[other])
                            else:
                                units |= found.get(other, set())
                    found[name] = units
                    continue
                if name in found:
                    continue
                found[name] = set()
                stack.append((name, True))
                for net in edges_out(name):
                    for other in edges_in[net]:
                        if other != OUTSIDE and other not in named and other not in found:
                            stack.append((other, False))
        return found

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if is_output(cells[cell], pin) for net in nets if net]

    def input_nets(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if not is_output(cells[cell], pin) for net in nets if net]

    forward = reach(output_nets, loads)
    backward = reach(input_nets, drivers)

    # An added cell belongs to the one unit that it feeds, or else to the one unit that feeds it,
    # to the one unit on both sides, or to the unit whose subunits it feeds
    count = Counter()
    area = Counter()
    hold = Counter()
    macros = Counter()
    macro_area = Counter()
    for name, (cell, _) in instances.items():
        if PHYSICAL_ONLY.match(cell) or name in blocks:
            continue
        if name in named:
            unit = named[name]
        else:
            ahead = forward[name] - ends
            behind = backward[name] - ends
            parents = {unit.split(".")[0] for unit in ahead}
            if len(ahead) == 1:
                unit = next(iter(ahead))
            elif len(behind) == 1:
                unit = next(iter(behind))
            elif len(ahead & behind) == 1:
                unit = next(iter(ahead & behind))
            elif len(parents) == 1:
                unit = next(iter(parents))
            else:
                unit = SHARED
            if HOLD.match(name):
                hold[unit] += 1
        if cells[cell]["macro"]:
            macros[unit] += 1
            macro_area[unit] += cells[cell]["area"]
        else:
            count[unit] += 1
            area[unit] += cells[cell]["area"]

    # reStructuredText table, so that the documents take it as printed
    total = sum(count.values())
    total_area = sum(area.values())
    if total == 0:
        print("unit_size: no standard cell of the netlist has a view")
        return 1
    order = sorted(set(count) | set(macros), key=lambda key: (key in ("clock tree", "scan lockup latches", SHARED), key))
    rows = [("unit", "cells", "share", "um2", "share", "hold buffers", "macros (um2)")]
    for unit in order:
        label = unit if unit in ("clock tree", "scan lockup latches", SHARED) else f"``{unit}``"
        rows.append((label, f"{count[unit]:,}", f"{100.0 * count[unit] / total:.1f}%", f"{area[unit]:,.1f}",
                     f"{100.0 * area[unit] / total_area:.1f}%", f"{hold[unit]:,}",
                     f"{macros[unit]} ({macro_area[unit]:,.1f})" if macros[unit] else ""))
    rows.append(("total", f"{total:,}", "100%", f"{total_area:,.1f}", "100%", f"{sum(hold.values()):,}",
                 f"{sum(macros.values())} ({sum(macro_area.values()):,.1f})"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    print(rule)
    print(line(rows[0]))
    print(rule)
    for row in rows[1:]:
        print(line(row))
    print(rule)
    for cell, number in sorted(Counter(instances[name][0] for name in blocks).items()):
        print(f"not counted, no view: {number} of {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
