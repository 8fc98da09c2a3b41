#!/usr/bin/env python3
"""Plans a metal-only ECO on the spare cells of a routed level.

The new synthesis gives the function of each changed register input, found as
scripts/eco_cone.py finds it. Each change is then built on the old input net
with the kinds of the level's spare plan: the new input is the old one ORed,
ANDed or XORed with a term made of at most one more gate on nets that the
routed database already has. The old logic stays as it is, no cell is added
or removed, and only spare cells of the nearest groups within reach are wired.
"""

import argparse
import fnmatch
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cone import MASK, Functions, Netlist, changed_endpoints, evaluate_bits, tcl_word  # noqa: E402

# kinds that may form the term, and the gates that join it to the old input
TERM_KINDS = ("and2", "or2", "nand2", "nor2", "xor2")
JOIN_KIND = {"or": "or2", "and": "and2", "xor": "xor2"}
CANDIDATE_LIMIT = 400
CONE_DEPTH = 12


def read_plan(path):
    """Kinds, masters and counts of a group, and the reach, from a plan script."""
    text = Path(path).read_text()
    group = re.search(r"set\s+spare_group\s*\{(.*?)\}", text, re.S)
    reach = re.search(r"set\s+spare_reach\s+([0-9.]+)", text)
    if not group or not reach:
        sys.exit(f"eco_spares: {path} has no spare_group or spare_reach")
    words = group.group(1).split()
    if len(words) % 3:
        sys.exit(f"eco_spares: the spare_group of {path} is not in threes")
    kinds = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    return kinds, float(reach.group(1))


class Spares:
    """Spare groups of the routed database, with their free cells."""

    def __init__(self, database, kinds):
        self.database = database
        self.kinds = kinds
        self.groups = defaultdict(dict)
        for name, cell in database.insts.items():
            match = re.match(r"^(spare_g\d\d)_(.+)$", name)
            if match:
                self.groups[match.group(1)][match.group(2)] = name
        if not self.groups:
            sys.exit("eco_spares: the database has no spare groups")
        self.centres = {}
        for group, cells in self.groups.items():
            ties = [database.insts[cells[tie]] for tie in ("tielo", "tiehi") if tie in cells]
            if len(ties) != 2:
                sys.exit(f"eco_spares: {group} lacks its tie cells")
            # the ties stand in the middle of their group
            self.centres[group] = (sum(t["x"] for t in ties) / 2, sum(t["y"] for t in ties) / 2)
        self.taken = set()

    def low_net(self, group):
        return f"{group}_low"

    def free(self, group, kind):
        """Free cells of a kind in a group: every input on the tie net, output open."""
        cells = []
        for suffix, name in sorted(self.groups[group].items()):
            if not re.match(rf"^{re.escape(kind)}_\d+$", suffix) or name in self.taken:
                continue
            pins = self.database.pins[name]
            inputs = [net for direction, net in pins.values() if direction == "in"]
            outputs = [net for direction, net in pins.values() if direction == "out"]
            if any(net != self.low_net(group) for net in inputs):
                continue
            if any(self.database.sinks.get(net) for net in outputs):
                continue
            cells.append(name)
        return cells

    def distance(self, group, x, y):
        centre_x, centre_y = self.centres[group]
        return abs(centre_x - x) + abs(centre_y - y)


class Term:
    """A candidate term: its value, the gate that makes it and its inputs."""

    def __init__(self, value, kind=None, inputs=(), net=None):
        self.value = value
        self.kind = kind
        self.inputs = inputs
        self.net = net

    def cells(self):
        return 0 if self.kind is None else 1

    def text(self):
        if self.kind is None:
            return self.net
        return f"{self.kind}({', '.join(self.inputs)})"


def fan_in(netlist, nets, depth):
    """Nets of the combinational fan-in of some nets, nearest first."""
    seen = {}
    frontier = list(nets)
    for level in range(depth + 1):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen[net] = level
            source = netlist.driver.get(net)
            if source is None or source[0] != "inst":
                continue
            cell = netlist.insts[source[1]]
            if cell["kind"] in ("comb", "buf"):
                following.extend(netlist.inputs(source[1]).values())
        frontier = following
    return sorted(seen, key=lambda net: (seen[net], net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="dump of the routed database")
    parser.add_argument("--synthesis", required=True, help="dump of the new synthesis")
    parser.add_argument("--plan", required=True, help="the level's spare plan script")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="JSON report to write")
    parser.add_argument("--used", required=True, help="table of the spares used, for the spare check")
    parser.add_argument("--prefix", default="eco_", help="prefix of new nets")
    parser.add_argument("--ignore", action="append", default=[],
                        help="INST/PIN or port pattern that the layout rewires on purpose (scan)")
    arguments = parser.parse_args()

    kinds, reach_um = read_plan(arguments.plan)
    database = Netlist(arguments.database)
    synthesis = Netlist(arguments.synthesis)
    masters = {cell["master"] for netlist in (database, synthesis) for cell in netlist.insts.values()
               if cell["kind"] in ("comb", "buf")}
    masters |= {master for master, _ in kinds.values()}
    functions = Functions(arguments.liberty, masters)

    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)

    changed, restructured = changed_endpoints(database, synthesis, functions, ignored)
    if not changed:
        sys.exit("eco_spares: no register, macro input or output differs")
    if any(kind != "inst" for kind, _, _ in changed):
        sys.exit("eco_spares: a changed output port is not handled by this script")

    spares = Spares(database, kinds)
    micron = 1000
    reach = reach_um * micron

    def input_pins(kind):
        master = kinds[kind][0]
        cell = functions.cells.get(master)
        if cell is None or len(cell.outputs) != 1:
            sys.exit(f"eco_spares: {master} has no single output in the Liberty files")
        return list(cell.inputs), cell.outputs[0]

    def gate_value(kind, values):
        pins, output = input_pins(kind)
        return evaluate_bits(functions(kinds[kind][0], output), dict(zip(pins, values)))

    plans = []
    new_nets = []
    for _, inst, pin in changed:
        old_net = database.inputs(inst)[pin]
        new_net = synthesis.inputs(inst)[pin]
        old = database.values(old_net, functions, 1)
        new = synthesis.values(new_net, functions, 1)
        if old & ~new & MASK == 0:
            join, need_one, need_zero = "or", new & ~old & MASK, ~new & MASK
        elif new & ~old & MASK == 0:
            join, need_one, need_zero = "and", new, old & ~new & MASK
        else:
            join, need_one, need_zero = "xor", old ^ new, ~(old ^ new) & MASK

        def fits(value):
            return value & need_one == need_one and value & need_zero == 0

        # Candidate nets: the old input's fan-in, and database nets equal to
        # nets of the new synthesis' fan-in, nearest first.
        by_signature = defaultdict(list)
        for net in database.driver:
            by_signature[database.signature(net)].append(net)
        candidates = [net for net in fan_in(database, [old_net], CONE_DEPTH) if net != old_net]
        for net in fan_in(synthesis, [new_net], CONE_DEPTH):
            candidates.extend(by_signature.get(synthesis.signature(net), []))
        candidates = list(dict.fromkeys(net for net in candidates
                                        if net in database.driver and net != old_net))[:CANDIDATE_LIMIT]
        values = {net: database.values(net, functions, 1) for net in candidates}

        # a term of one net, then of one gate on two nets
        term = next((Term(values[net], net=net) for net in candidates if fits(values[net])), None)
        kinds_to_try = [kind for kind in TERM_KINDS if kind in kinds]
        if term is None:
            # Under an OR an AND2 term folds into one AO22.
            order = sorted(kinds_to_try, key=lambda kind: 0 if (join == "or" and kind == "and2") else 1)
            for kind in order:
                for a, b in itertools.combinations(candidates, 2):
                    value = gate_value(kind, [values[a], values[b]])
                    if fits(value):
                        term = Term(value, kind, (a, b))
                        break
                if term is not None:
                    break
        if term is None:
            sys.exit(f"eco_spares: finding: no term of at most one spare gate on {len(candidates)} nets "
                     f"of the database makes {inst}/{pin} ({join} on {old_net})")

        # the cells: the term's gate and the join, or one AO22 for an AND2 under an OR
        cells = []
        output_net = f"{arguments.prefix}net_{len(new_nets) + 1}"
        new_nets.append(output_net)
        if join == "or" and term.kind == "and2" and "ao22" in kinds:
            # The old net takes both inputs of the second pair, so no tie net is needed.
            pins, _ = input_pins("ao22")
            cells.append({"kind": "ao22", "pins": dict(zip(pins, [term.inputs[0], term.inputs[1], old_net, old_net])),
                          "output": output_net})
        else:
            term_net = term.net
            if term.kind is not None:
                term_net = f"{arguments.prefix}net_{len(new_nets) + 1}"
                new_nets.append(term_net)
                pins, _ = input_pins(term.kind)
                cells.append({"kind": term.kind, "pins": dict(zip(pins, term.inputs)), "output": term_net})
            join_kind = JOIN_KIND[join]
            if join_kind not in kinds:
                sys.exit(f"eco_spares: finding: the plan has no {join_kind} for {inst}/{pin}")
            pins, _ = input_pins(join_kind)
            cells.append({"kind": join_kind, "pins": dict(zip(pins, [old_net, term_net])), "output": output_net})
        plans.append({"register": inst, "pin": pin, "old_net": old_net, "new_net": output_net, "join": join,
                      "term": term.text(), "cells": cells})

    # Spares: every cell of a register's change from the nearest group that
    # has them all, else each from the nearest group with one free.
    tried = []
    for plan in plans:
        register = database.insts[plan["register"]]
        x, y = register["x"], register["y"]
        ranked = sorted(spares.groups, key=lambda group: (spares.distance(group, x, y), group))
        needed = defaultdict(int)
        for cell in plan["cells"]:
            needed[cell["kind"]] += 1
        whole = next((group for group in ranked if spares.distance(group, x, y) <= reach
                      and all(len(spares.free(group, kind)) >= count for kind, count in needed.items())), None)
        for cell in plan["cells"]:
            groups = [whole] if whole else [group for group in ranked if spares.distance(group, x, y) <= reach]
            chosen = None
            for group in groups:
                tried.append({"register": plan["register"], "kind": cell["kind"], "group": group,
                              "distance_um": round(spares.distance(group, x, y) / micron, 2),
                              "free": len(spares.free(group, cell["kind"]))})
                free = spares.free(group, cell["kind"])
                if free:
                    chosen = (group, free[0])
                    break
            if chosen is None:
                report = {"finding": f"no free {cell['kind']} within {reach_um} um of {plan['register']}",
                          "plans": plans, "groups_tried": tried}
                Path(arguments.report).write_text(json.dumps(report, indent=2) + "\n")
                sys.exit(f"eco_spares: finding: no free {cell['kind']} within {reach_um} um of {plan['register']}")
            group, name = chosen
            spares.taken.add(name)
            cell["group"] = group
            cell["inst"] = name
            cell["distance_um"] = round(spares.distance(group, x, y) / micron, 2)

    # The planned change must give the synthesis' values on patterns of another seed.
    for plan in plans:
        made = {}
        for cell in plan["cells"]:
            pins, output = input_pins(cell["kind"])
            inputs = {}
            for pin in pins:
                net = cell["pins"][pin]
                if net in made:
                    inputs[pin] = made[net]
                else:
                    inputs[pin] = database.values(net, functions, 2)
            made[cell["output"]] = evaluate_bits(functions(kinds[cell["kind"]][0], output), inputs)
        expected = synthesis.values(synthesis.inputs(plan["register"])[plan["pin"]], functions, 2)
        if made[plan["new_net"]] != expected:
            sys.exit(f"eco_spares: the planned change of {plan['register']}/{plan['pin']} differs from the "
                     "synthesis on the second patterns")

    # edit script for the layout program
    with open(arguments.tcl, "w") as script:
        script.write("# generated by scripts/eco_spares.py; do not edit\n")
        for net in new_nets:
            script.write(f"eco_make_net {tcl_word(net)}\n")
        for plan in plans:
            for cell in plan["cells"]:
                script.write(f"eco_free_spare {tcl_word(cell['inst'])}\n")
                for pin, net in cell["pins"].items():
                    script.write(f"eco_connect {tcl_word(cell['inst'])} {pin} {tcl_word(net)}\n")
                script.write(f"eco_connect_output {tcl_word(cell['inst'])} {tcl_word(cell['output'])}\n")
            script.write(f"eco_disconnect {tcl_word(plan['register'])} {plan['pin']}\n")
            script.write(f"eco_connect {tcl_word(plan['register'])} {plan['pin']} {tcl_word(plan['new_net'])}\n")

    with open(arguments.used, "w") as table:
        table.write("spare\tgroup\tkind\toutput_net\tinput_nets\tregister\n")
        for plan in plans:
            for cell in plan["cells"]:
                table.write("\t".join([cell["inst"], cell["group"], cell["kind"], cell["output"],
                                       " ".join(f"{pin}={net}" for pin, net in cell["pins"].items()),
                                       f"{plan['register']}/{plan['pin']}"]) + "\n")

    used = [cell for plan in plans for cell in plan["cells"]]
    report = {
        "changed": [f"{plan['register']}/{plan['pin']}" for plan in plans],
        "restructured_unchanged": len(restructured),
        "plans": plans,
        "spares_used": len(used),
        "spares_used_by_kind": dict(sorted(defaultdict(int, {k: sum(1 for c in used if c["kind"] == k)
                                                               for k in {c["kind"] for c in used}}).items())),
        "groups_used": sorted({cell["group"] for cell in used}),
        "nets_added": len(new_nets),
        "groups_tried": tried,
        "reach_um": reach_um,
        "cells_added": 0,
        "cells_removed": 0,
    }
    with open(arguments.report, "w") as output:
        json.dump(report, output, indent=2)
        output.write("\n")
    for plan in plans:
        cells = ", ".join(f"{c['inst']} ({c['distance_um']} um)" for c in plan["cells"])
        print(f"eco_spares: {plan['register']}/{plan['pin']} = {plan['join']}({plan['old_net']}, {plan['term']}) "
              f"on {cells}")
    print(f"eco_spares: {len(plans)} changed inputs, {len(used)} spare cells in "
          f"{len(report['groups_used'])} groups, {len(restructured)} inputs built anew by synthesis left as they are")


if __name__ == "__main__":
    main()
