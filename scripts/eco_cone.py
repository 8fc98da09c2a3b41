#!/usr/bin/env python3
"""Plans a functional ECO: the changed registers' fan-in cones of a new
synthesis, taken into a routed database.

Both netlists come as dumps of the layout program (flow/cdec_top_eco/dump.tcl).
Every net gets a structural signature, built from the registers, ports,
macros and constants it depends on, with buffers and inverter pairs left out and commutative
inputs sorted. A register, macro input or output port whose signature differs
between the two is changed. Its new cone is taken from the synthesis down to
the first nets whose signature the database already has; those nets are used
as they are, and only the gates above them are added. Gates of the database
left without a load are removed.
"""

import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from atpg_model import parse_function, read_liberty  # noqa: E402

# random patterns of the functional comparison, one bit each
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def master_function(master):
    match = re.match(r"^(.*?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def classify(master, master_type):
    if master_type == "BLOCK":
        return "macro"
    function = master_function(master)
    if function in ("TIEHI", "TIELO"):
        return "tie"
    if re.match(r"^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)", function):
        return "seq"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", function):
        return "phys"
    if re.match(r"^(BUF|HB\d)", function):
        return "buf"
    return "comb"


# AND-OR cells whose input groups of one size may change places
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
# cells whose single-letter inputs are all alike
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^(MAJ|MAJI)$")


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.ports = {}
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I" and len(fields) == 6:
                    name, master, master_type, x, y = fields[1:]
                    self.insts[name] = {"master": master, "kind": classify(master, master_type),
                                        "x": int(x), "y": int(y)}
                elif fields[0] == "P" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins[inst][pin] = (direction, net)
                    if direction == "out":
                        self.driver[net] = ("inst", inst, pin)
                    else:
                        self.sinks[net].append(("inst", inst, pin))
                elif fields[0] == "B" and len(fields) == 4:
                    port, direction, net = fields[1:]
                    self.ports[port] = (direction, net)
                    if direction == "in":
                        self.driver[net] = ("port", port, "")
                    else:
                        self.sinks[net].append(("port", port, ""))
                elif not line.startswith("#"):
                    sys.exit(f"eco_cone: {path}:{number}: unreadable line")
        self.signatures = {}
        self.inverse = {}
        self.memo = {}

    def values(self, net, functions, seed):
        """Bits of a net under random register, port and macro values."""
        memo = self.memo.setdefault(seed, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            kind, inst, pin = source if source else ("undriven", current, "")
            cell = self.insts.get(inst) if kind == "inst" else None
            if cell is None or cell["kind"] in ("seq", "macro"):
                name = f"{kind}:{inst}/{pin}" if cell is None else f"{cell['kind']}:{inst}/{pin}"
                memo[current] = random.Random(f"{seed}:{name}").getrandbits(WIDTH)
                stack.pop()
                continue
            if cell["kind"] == "tie":
                memo[current] = MASK if master_function(cell["master"]) == "TIEHI" else 0
                stack.pop()
                continue
            inputs = self.inputs(inst)
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            tree = functions(cell["master"], pin)
            memo[current] = evaluate_bits(tree, {p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net]

    def inputs(self, inst):
        return {pin: net for pin, (direction, net) in self.pins[inst].items() if direction != "out"}

    def signature(self, net):
        """Structural signature of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signatures[current] = "undriven"
                stack.pop()
                continue
            kind, inst, pin = source
            if kind == "port":
                self.signatures[current] = f"port:{inst}"
                stack.pop()
                continue
            cell = self.insts[inst]
            if cell["kind"] in ("seq", "macro"):
                self.signatures[current] = f"{cell['kind']}:{inst}/{pin}"
                stack.pop()
                continue
            if cell["kind"] == "tie":
                self.signatures[current] = "const:" + ("1" if master_function(cell["master"]) == "TIEHI" else "0")
                stack.pop()
                continue
            inputs = self.inputs(inst)
            missing = [input_net for input_net in inputs.values() if input_net not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            function = master_function(cell["master"])
            if cell["kind"] == "buf":
                self.signatures[current] = self.signatures[inputs[next(iter(inputs))]]
            elif function == "INV":
                # an inverter pair is a buffer
                before = self.signatures[inputs["A"]]
                if before in self.inverse:
                    self.signatures[current] = self.inverse[before]
                else:
                    self.signatures[current] = combine(function, pin, {"A": before})
                    self.inverse[self.signatures[current]] = before
            else:
                self.signatures[current] = combine(function, pin, {p: self.signatures[n] for p, n in inputs.items()})
            stack.pop()
        return self.signatures[net]


def balanced(value):
    ones = bin(value).count("1")
    return WIDTH // 100 <= ones <= WIDTH - WIDTH // 100


def evaluate_bits(tree, values):
    kind = tree[0]
    if kind == "in":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate_bits(tree[1], values)
    left = evaluate_bits(tree[1], values)
    right = evaluate_bits(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Functions:
    """Output functions of the kit's cells, from its Liberty files."""

    def __init__(self, paths, masters):
        self.cells = {}
        for path in paths:
            read_liberty(path, masters, self.cells)
        self.trees = {}

    def __call__(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            cell = self.cells.get(master)
            if cell is None or pin not in cell.functions:
                sys.exit(f"eco_cone: no function of {master}/{pin} in the Liberty files")
            self.trees[key] = parse_function(cell.functions[pin])
        return self.trees[key]


def combine(function, output_pin, inputs):
    """Signature of a gate's output from its input signatures."""
    if SYMMETRIC.match(function) or function in ("FA", "HA"):
        terms = sorted(inputs.values())
    else:
        groups = defaultdict(list)
        for pin, signature in inputs.items():
            groups[re.sub(r"\d+$", "", pin)].append((pin, signature))
        ordered = []
        for letter in sorted(groups):
            group = groups[letter]
            if re.search(r"\d$", group[0][0]):
                ordered.append((letter, tuple(sorted(signature for _, signature in group))))
            else:
                ordered.append((letter, tuple(signature for _, signature in group)))
        if AND_OR.match(function):
            # groups of equal size are interchangeable; the last single input
            # of AO21-like cells is a group of one like any other
            ordered = sorted(ordered, key=lambda entry: (len(entry[1]), entry[1]))
            terms = [",".join(group) for _, group in ordered]
        else:
            terms = [f"{letter}=" + ",".join(group) for letter, group in ordered]
    text = function + "/" + output_pin + "(" + ";".join(terms) + ")"
    return hashlib.sha1(text.encode()).hexdigest()


def tcl_word(text):
    if re.search(r"[{}]", text) or text.endswith("\\"):
        sys.exit(f"eco_cone: name {text!r} can't be quoted")
    return "{" + text + "}"


def changed_endpoints(database, synthesis, functions, ignored):
    """Register and macro inputs and output ports whose function differs."""
    changed = []
    restructured = []
    for inst, cell in sorted(synthesis.insts.items()):
        if cell["kind"] not in ("seq", "macro"):
            continue
        if inst not in database.insts:
            sys.exit(f"eco_cone: register or macro {inst} of the synthesis is not in the database")
        database_inputs = database.inputs(inst)
        for pin, net in sorted(synthesis.inputs(inst).items()):
            if ignored(f"{inst}/{pin}"):
                continue
            if pin not in database_inputs:
                sys.exit(f"eco_cone: {inst}/{pin} is not connected in the database")
            if synthesis.signature(net) == database.signature(database_inputs[pin]):
                continue
            # Synthesis may build a cone anew where nothing changed; such a
            # cone stays as it is in the database.
            if synthesis.values(net, functions, 1) == database.values(database_inputs[pin], functions, 1):
                restructured.append(f"{inst}/{pin}")
            else:
                changed.append(("inst", inst, pin))
    for port, (direction, net) in sorted(synthesis.ports.items()):
        if direction == "out" and not ignored(port):
            if port not in database.ports:
                sys.exit(f"eco_cone: port {port} is not in the database")
            database_net = database.ports[port][1]
            if synthesis.signature(net) == database.signature(database_net):
                continue
            if synthesis.values(net, functions, 1) == database.values(database_net, functions, 1):
                restructured.append(port)
            else:
                changed.append(("port", port, ""))
    return changed, restructured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="dump of the routed database")
    parser.add_argument("--synthesis", required=True, help="dump of the new synthesis")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="JSON report to write")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--ignore", action="append", default=[],
                        help="INST/PIN or port pattern that the layout rewires on purpose (scan)")
    arguments = parser.parse_args()

    database = Netlist(arguments.database)
    synthesis = Netlist(arguments.synthesis)
    masters = {cell["master"] for netlist in (database, synthesis) for cell in netlist.insts.values()
               if cell["kind"] in ("comb", "buf")}
    functions = Functions(arguments.liberty, masters)

    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)

    changed, restructured = changed_endpoints(database, synthesis, functions, ignored)
    if not changed:
        sys.exit("eco_cone: no register, macro input or output differs")

    # database nets by signature, and by function where the random patterns
    # give it enough ones and zeros to stand for it
    by_signature = defaultdict(list)
    by_value = defaultdict(list)
    for net in database.driver:
        by_signature[database.signature(net)].append(net)
        value = database.values(net, functions, 1)
        if balanced(value):
            by_value[value].append(net)

    # centre of the changed registers, to choose among equal nets
    places = [(database.insts[inst]["x"], database.insts[inst]["y"]) for kind, inst, _ in changed if kind == "inst"]
    centre_x = sum(x for x, _ in places) / max(len(places), 1)
    centre_y = sum(y for _, y in places) / max(len(places), 1)

    def distance(net):
        kind, inst, _ = database.driver[net]
        if kind != "inst":
            return 0
        cell = database.insts[inst]
        return abs(cell["x"] - centre_x) + abs(cell["y"] - centre_y)

    new_cells = []
    new_nets = []
    connections = []
    reused = {}
    reused_by_function = set()
    taken = {}

    def take(net):
        """Database net that carries the synthesis net's function, made if needed."""
        if net in taken:
            return taken[net]
        signature = synthesis.signature(net)
        if signature in by_signature:
            chosen = min(by_signature[signature], key=lambda candidate: (distance(candidate), candidate))
            reused[net] = chosen
            taken[net] = chosen
            return chosen
        value = synthesis.values(net, functions, 1)
        if value in by_value:
            chosen = min(by_value[value], key=lambda candidate: (distance(candidate), candidate))
            reused[net] = chosen
            reused_by_function.add(chosen)
            taken[net] = chosen
            return chosen
        kind, inst, pin = synthesis.driver[net]
        if kind != "inst":
            sys.exit(f"eco_cone: port net {net} has no equal in the database")
        cell = synthesis.insts[inst]
        if cell["kind"] in ("seq", "macro"):
            sys.exit(f"eco_cone: {inst}/{pin} has no equal in the database")
        if cell["kind"] == "buf":
            taken[net] = take(synthesis.inputs(inst)[next(iter(synthesis.inputs(inst)))])
            return taken[net]
        name = f"{arguments.prefix}{len(new_cells) + 1}"
        new_cells.append({"name": name, "master": cell["master"], "from": inst})
        for out_pin, (direction, out_net) in sorted(synthesis.pins[inst].items()):
            if direction == "out" and (synthesis.sinks.get(out_net) or out_net == net):
                net_name = f"{arguments.prefix}net_{len(new_nets) + 1}"
                new_nets.append(net_name)
                taken[out_net] = net_name
                connections.append((name, out_pin, net_name))
        for in_pin, in_net in sorted(synthesis.inputs(inst).items()):
            connections.append((name, in_pin, take(in_net)))
        return taken[net]

    endpoints = []
    for kind, inst, pin in changed:
        if kind == "inst":
            new_net = synthesis.inputs(inst)[pin]
            old_net = database.inputs(inst)[pin]
        else:
            new_net = synthesis.ports[inst][1]
            old_net = database.ports[inst][1]
        endpoints.append({"kind": kind, "name": inst, "pin": pin, "old_net": old_net, "new_net": take(new_net)})
    if any(endpoint["kind"] == "port" for endpoint in endpoints):
        sys.exit("eco_cone: a changed output port is not handled by this script")

    # The planned cones must give the synthesis' values on patterns of
    # another seed, where reused nets were matched on the first.
    made_by = {}
    cell_inputs = defaultdict(dict)
    masters_of = {cell["name"]: cell["master"] for cell in new_cells}
    for inst, pin, net in connections:
        if net in new_nets and net not in made_by and pin in [p for p, (d, n) in synthesis.pins[
                next(c["from"] for c in new_cells if c["name"] == inst)].items() if d == "out"]:
            made_by[net] = (inst, pin)
        else:
            cell_inputs[inst][pin] = net
    planned = {}

    def planned_value(net):
        if net in planned:
            return planned[net]
        if net not in made_by:
            planned[net] = database.values(net, functions, 2)
            return planned[net]
        inst, pin = made_by[net]
        tree = functions(masters_of[inst], pin)
        planned[net] = evaluate_bits(tree, {p: planned_value(n) for p, n in cell_inputs[inst].items()})
        return planned[net]

    sys.setrecursionlimit(20000)
    for kind, inst, pin in changed:
        if planned_value(next(e["new_net"] for e in endpoints if e["name"] == inst and e["pin"] == pin)) \
                != synthesis.values(synthesis.inputs(inst)[pin], functions, 2):
            sys.exit(f"eco_cone: the planned cone of {inst}/{pin} differs from the synthesis on the second patterns")

    # gates of the database left without a load
    sinks = {net: len(loads) for net, loads in database.sinks.items()}
    for endpoint in endpoints:
        sinks[endpoint["old_net"]] -= 1
    for _, _, net in connections:
        if net in database.driver:
            sinks[net] = sinks.get(net, 0) + 1
    removed_cells = []
    removed_nets = []
    queue = [endpoint["old_net"] for endpoint in endpoints]
    while queue:
        net = queue.pop()
        if sinks.get(net, 0) > 0 or net in removed_nets:
            continue
        source = database.driver.get(net)
        if source is None or source[0] != "inst":
            continue
        inst = source[1]
        cell = database.insts[inst]
        if cell["kind"] not in ("comb", "buf", "tie") or inst in removed_cells:
            continue
        outputs = [n for direction, n in database.pins[inst].values() if direction == "out"]
        if any(sinks.get(n, 0) > 0 for n in outputs):
            continue
        removed_cells.append(inst)
        removed_nets.extend(n for n in outputs if n not in removed_nets)
        for in_net in database.inputs(inst).values():
            sinks[in_net] -= 1
            queue.append(in_net)

    # edit script for the layout program
    with open(arguments.tcl, "w") as script:
        script.write("# generated by scripts/eco_cone.py; do not edit\n")
        for endpoint in endpoints:
            script.write(f"eco_disconnect {tcl_word(endpoint['name'])} {endpoint['pin']}\n")
        for cell in new_cells:
            script.write(f"eco_make_inst {cell['name']} {cell['master']}\n")
        for net in new_nets:
            script.write(f"eco_make_net {net}\n")
        for inst, pin, net in connections:
            script.write(f"eco_connect {inst} {pin} {tcl_word(net)}\n")
        for endpoint in endpoints:
            script.write(f"eco_connect {tcl_word(endpoint['name'])} {endpoint['pin']} {tcl_word(endpoint['new_net'])}\n")
        for inst in removed_cells:
            script.write(f"eco_remove_inst {tcl_word(inst)}\n")
        for net in removed_nets:
            script.write(f"eco_remove_net {tcl_word(net)}\n")

    masters = defaultdict(int)
    for cell in new_cells:
        masters[cell["master"]] += 1
    report = {
        "changed": [f"{e['name']}/{e['pin']}" for e in endpoints],
        "cells_added": len(new_cells),
        "cells_added_by_master": dict(sorted(masters.items())),
        "cells_removed": len(removed_cells),
        "cells_removed_names": removed_cells,
        "nets_added": len(new_nets),
        "nets_removed": len(removed_nets),
        "nets_reused": sorted(set(reused.values())),
        "nets_reused_by_function": sorted(reused_by_function),
        "restructured_unchanged": len(restructured),
        "endpoints": endpoints,
    }
    with open(arguments.report, "w") as output:
        json.dump(report, output, indent=2)
        output.write("\n")
    print(f"eco_cone: {len(restructured)} inputs built anew by synthesis with the same function, left as they are")
    print(f"eco_cone: {len(endpoints)} changed inputs, {len(new_cells)} cells added, "
          f"{len(removed_cells)} removed, {len(set(reused.values()))} database nets reused")


if __name__ == "__main__":
    main()
