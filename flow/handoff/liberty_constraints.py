#!/usr/bin/env python3
# Constraints of a level's hand-off Liberty views, from its final SDC

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"\[get_ports \{([^{}]+)\}\]")
PORT_LIST = re.compile(r"\[list ((?:\[get_ports \{[^{}]+\}\] ?)+)\]|(\[get_ports \{[^{}]+\}\])")

# The flow's at-speed setup false paths on the chain pins, in the form that
# write_sdc gives them. scan_en may share the scan_in list and is kept.
CHAIN_FALSE_PATHS = {
    "scan_in": re.compile(r"set_false_path -setup -from (.+)"),
    "scan_out": re.compile(r"set_false_path -setup -to (.+)"),
}


# commands with their continuation lines
def commands(text):
    group = []
    for line in text.splitlines(keepends=True):
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(group)
            group = []
    if group:
        yield "".join(group)


def flat(command):
    return " ".join(command.replace("\\\n", " ").split())


def ports(objects):
    match = PORT_LIST.fullmatch(objects)
    if not match:
        return None
    return PORT.findall(match.group(1) or match.group(2))


def port_objects(names):
    objects = [f"[get_ports {{{name}}}]" for name in names]
    return objects[0] if len(objects) == 1 else f"[list {' '.join(objects)}]"


def main():
    parser = argparse.ArgumentParser(description="hand-off Liberty constraints from a final SDC")
    parser.add_argument("sdc")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = Path(arguments.sdc).read_text()
    chain_ports = {chain: set() for chain in CHAIN_FALSE_PATHS}
    freed = {chain: [] for chain in CHAIN_FALSE_PATHS}
    driving_cells = 0
    written = []
    for command in commands(text):
        line = flat(command)
        for chain in CHAIN_FALSE_PATHS:
            if line.startswith(("set_input_delay", "set_output_delay")):
                chain_ports[chain].update(name for name in PORT.findall(line)
                                          if re.fullmatch(rf"{chain}\[\d+\]", name))

        # The driving cells would count into every arc of the model.
        if line.startswith("set_driving_cell"):
            driving_cells += 1
            continue

        kept = command
        for chain, form in CHAIN_FALSE_PATHS.items():
            match = form.fullmatch(line)
            names = ports(match.group(1)) if match else None
            if names is None:
                continue
            chain_names = [name for name in names if re.fullmatch(rf"{chain}\[\d+\]", name)]
            if not chain_names:
                continue
            freed[chain] += chain_names
            others = [name for name in names if name not in chain_names]
            side = "-from" if chain == "scan_in" else "-to"
            kept = f"set_false_path -setup {side} {port_objects(others)}\n" if others else ""
        written.append(kept)

    problems = []
    for chain in CHAIN_FALSE_PATHS:
        if not chain_ports[chain]:
            problems.append(f"no port delay on a {chain} pin")
        elif not freed[chain]:
            problems.append(f"no setup false path on the {chain} pins in the expected form")
        elif set(freed[chain]) != chain_ports[chain] or len(freed[chain]) != len(chain_ports[chain]):
            problems.append(f"the setup false paths name {len(freed[chain])} {chain} pins,"
                            f" the port delays {len(chain_ports[chain])}")
    for command in written:
        line = flat(command)
        if line.startswith("set_false_path") and re.search(r"\[get_ports \{scan_(in|out)\[", line):
            problems.append(f"a chain pin is left in another false path: {line[:100]}")
    for problem in problems:
        print(f"liberty constraints: {arguments.sdc}: {problem}")
    if problems:
        return 1

    Path(arguments.out).write_text("".join(written))
    print(f"liberty constraints: setup timed on {len(freed['scan_in'])} scan_in and"
          f" {len(freed['scan_out'])} scan_out pins, {driving_cells} driving cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
