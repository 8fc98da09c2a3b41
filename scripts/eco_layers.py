#!/usr/bin/env python3
"""Routing and via layers of the nets that an ECO routed again, before and
after, read from the start and the ECO's DEF. Vias are named in the DEF's own
VIAS section or in the technology LEF."""

import argparse
import re
import sys


def lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1].rstrip(";"))
    return vias


def def_sections(path):
    with open(path) as def_file:
        text = def_file.read()
    sections = {}
    for section in ("VIAS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        sections[section] = match.group(1) if match else ""
    if not sections["NETS"]:
        sys.exit(f"eco_layers: {path} has no NETS section")
    return sections


def def_vias(text):
    vias = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set()
        if "+ LAYERS" in statement:
            position = words.index("LAYERS")
            layers.update(words[position + 1:position + 4])
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        vias[words[1]] = layers
    return vias


def net_layers(nets_text, wanted, vias, layer_names):
    found = {}
    for statement in nets_text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in wanted:
            continue
        layers = set()
        routing = False
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                routing = True
                layers.add(words[index + 1])
            elif routing and word in vias:
                layers.update(vias[word])
            elif routing and word not in layer_names and re.match(r"^[A-Za-z]\w*$", word) \
                    and word not in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "MASK", "VIRTUAL", "SHAPE",
                                     "STRIPE", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE", "DIST",
                                     "NETLIST", "TEST", "TIMING", "USER", "WEIGHT", "NONDEFAULTRULE"):
                sys.exit(f"eco_layers: net {words[1]} uses {word}, which no VIAS section or LEF defines")
        found[words[1]] = layers
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--changes", required=True, help="the ECO's change record, rerouted nets")
    arguments = parser.parse_args()

    nets = set()
    with open(arguments.changes) as changes:
        for line in changes:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "rerouted" and len(fields) >= 2:
                nets.add(fields[1])
    if not nets:
        sys.exit("eco_layers: the change record names no rerouted net")

    technology = lef_vias(arguments.lef)
    layer_names = set()
    with open(arguments.lef) as lef:
        layer_names = {words[1] for words in (line.split() for line in lef) if len(words) == 2 and words[0] == "LAYER"}

    layers = {}
    for label, path in (("before", arguments.start), ("after", arguments.eco)):
        sections = def_sections(path)
        vias = dict(technology)
        vias.update(def_vias(sections["VIAS"]))
        layers[label] = net_layers(sections["NETS"], nets, vias, layer_names)
    missing = sorted(net for net in nets if net not in layers["after"])
    if missing:
        sys.exit(f"eco_layers: the ECO's DEF lacks {', '.join(missing)}")

    order = {name: index for index, name in enumerate(sorted(layer_names, key=lambda n: (int(re.sub(r"\D", "", n) or 0), n)))}
    union = set()
    for net in sorted(nets):
        before = layers["before"].get(net, set())
        after = layers["after"][net]
        union |= before | after
        print(f"net {net}: before {' '.join(sorted(before, key=order.get)) or '-'}, "
              f"after {' '.join(sorted(after, key=order.get)) or '-'}")
    print(f"layers changed: {' '.join(sorted(union, key=lambda n: order.get(n, 99)))}")


if __name__ == "__main__":
    main()
