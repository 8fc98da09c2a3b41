#!/usr/bin/env python3
# SDF copy without the timing checks of the listed instances

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_list(path):
    entries = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0].strip() or len(fields[1].split()) < 3:
                raise ValueError(f"{path}:{number}: not an instance and its reason, separated by a tab")
            name = fields[0].strip()
            if name in entries:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            entries[name] = fields[1].strip()
    return entries


def main():
    parser = argparse.ArgumentParser(description="Leaves the timing checks of listed flops out of an SDF file")
    parser.add_argument("--list", required=True, help="instance, a tab, and the reason, one a line")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        entries = read_list(arguments.list)
    except (OSError, ValueError) as error:
        print(f"sdf_checks_off: {error}")
        return 1

    removed = {name: 0 for name in entries}
    celltype = None
    instance = None
    skipping = False
    with open(arguments.sdf) as source, open(arguments.out, "w") as out:
        for line in source:
            stripped = line.strip()
            if skipping:
                removed[instance] += stripped.startswith("(") and not stripped.startswith("(TIMINGCHECK")
                if line.startswith("  )"):
                    skipping = False
                continue
            if stripped.startswith("(CELLTYPE "):
                celltype = stripped[len("(CELLTYPE "):].strip('")')
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip())
            elif stripped == "(TIMINGCHECK" and instance in entries:
                if not FLOP.match(celltype or ""):
                    print(f"sdf_checks_off: {instance} is a {celltype}, not a flop")
                    return 1
                if not line.startswith("  (TIMINGCHECK"):
                    print(f"sdf_checks_off: TIMINGCHECK of {instance} is not where the writer puts it")
                    return 1
                skipping = True
                continue
            out.write(line)

    failed = 0
    for name, count in removed.items():
        print(f"sdf_checks_off: {count} checks left out at {name} ({entries[name]})")
        if count == 0:
            print(f"sdf_checks_off: FAIL {name} has no timing checks in {arguments.sdf}")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
