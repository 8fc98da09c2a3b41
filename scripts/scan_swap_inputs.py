#!/usr/bin/env python3
# Netlist copy with the scan inputs of chain flops swapped, as a test case names them

import argparse
import re
import sys
from pathlib import Path


def flop_names(report):
    chains = {}
    with open(report) as table:
        table.readline()
        for line in table:
            chain, position, name, kind, _ = line.rstrip("\n").split("\t")
            if kind == "flop":
                chains.setdefault(int(chain), {})[int(position)] = re.sub(r"\\([\[\]])", r"\1", name)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Swaps the SI connections of two scan flops")
    parser.add_argument("--case", required=True, help="lines 'swap CHAIN POSITION CHAIN POSITION'")
    parser.add_argument("--report", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = flop_names(arguments.report)
    text = Path(arguments.netlist).read_text()
    swaps = 0
    for line in Path(arguments.case).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] != "swap":
            print(f"scan_swap_inputs: unreadable line '{line}'")
            return 1
        first, second = (chains[int(c)][int(p)] for c, p in (fields[1:3], fields[3:5]))

        # each instance's SI connection, found by its name in the netlist
        spans = []
        for name in (first, second):
            escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
            start = text.find(" " + escaped)
            if start < 0:
                print(f"scan_swap_inputs: no instance {name}")
                return 1
            match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, text.find(";", start))
            if not match:
                print(f"scan_swap_inputs: {name} has no SI connection")
                return 1
            spans.append(match)
        (a, b) = sorted(spans, key=lambda m: m.start())
        text = text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]
        print(f"scan_swap_inputs: SI of {first} and {second} swapped")
        swaps += 1
    if swaps == 0:
        print("scan_swap_inputs: the case swaps nothing")
        return 1
    Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
