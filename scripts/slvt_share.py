#!/usr/bin/env python3
# Share of SLVT cells in each level's netlist and flat over the block

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", re.S)
DECLARATION = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class NetlistError(Exception):
    pass


def read_netlist(path):
    """Cell counts of every module in a structural netlist: {module: Counter}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "module":
            current = statement.split()[1].split("(")[0]
            modules[current] = Counter()
            continue
        if word == "endmodule":
            current = None
            continue
        if current is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        if word in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood in {current}: {statement[:80]}")
        modules[current][match.group(1)] += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def tally(modules, name, counts, stack=()):
    """Adds the standard cells of module name, its submodules included, to counts by threshold."""
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    for cell, number in modules[name].items():
        standard = STANDARD_CELL.match(cell)
        if cell in modules:
            inner = Counter()
            tally(modules, cell, inner, stack + (name,))
            for key, value in inner.items():
                counts[key] += value * number
        elif PHYSICAL_ONLY.match(cell):
            counts["physical"] += number
        elif standard:
            counts[THRESHOLDS[standard.group(2)]] += number
        elif cell.startswith("fake"):
            counts["macro"] += number
        else:
            raise NetlistError(f"cell {cell} in {name} is neither a standard cell, a macro nor a module read")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the netlists")
    parser.add_argument("--netlist", action="append", required=True, metavar="MODULE=PATH",
                        help="a level's netlist; the module named is that level's top")
    parser.add_argument("--flat", help="the module whose share is also counted flat, with every level under it")
    parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells, in percent")
    arguments = parser.parse_args()

    modules = {}
    levels = []
    try:
        for entry in arguments.netlist:
            level, _, path = entry.partition("=")
            if not path or not Path(path).is_file():
                raise NetlistError(f"no netlist for {level}: '{path}'")
            found = read_netlist(path)
            if level not in found:
                raise NetlistError(f"{path} has no module {level}")
            modules.update(found)
            levels.append((level, level, path))
        if arguments.flat:
            if arguments.flat not in modules:
                raise NetlistError(f"no module {arguments.flat} to count flat")
            levels.append((f"{arguments.flat} flat", arguments.flat, None))

        # A level's own count leaves its partitions out; they are counted on their own line.
        failed = False
        for label, module, path in levels:
            counts = Counter()
            if path is None:
                tally(modules, module, counts)
            else:
                own = {name: Counter({cell: number for cell, number in cells.items() if cell not in modules})
                       for name, cells in modules.items()}
                tally(own, module, counts)
            cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
            if cells == 0:
                raise NetlistError(f"{label}: no standard cell")
            share = 100.0 * counts["SLVT"] / cells
            verdict = "PASS" if share <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"slvt_share {label}: {counts['SLVT']} SLVT of {cells} cells, {share:.1f}% "
                  f"(limit {arguments.limit:g}%), LVT {counts['LVT']}, RVT {counts['RVT']}, "
                  f"macros {counts['macro']}, physical-only {counts['physical']} not counted: {verdict}")
    except (NetlistError, OSError) as error:
        print(f"slvt_share: FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
