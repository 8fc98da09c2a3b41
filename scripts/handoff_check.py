#!/usr/bin/env python3
# Hand-off views of a level: modes, the sign-off run they come from, presence and readback slack

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


def modes(arguments):
    with open(arguments.timing, "rb") as settings:
        entries = tomllib.load(settings)["mode"]
    for mode in entries:
        if len(mode["sdc"]) != 1:
            print(f"handoff: mode {mode['name']} has {len(mode['sdc'])} SDC files, one is read")
            return 1
        print(f"{mode['name']}:{mode['sdc'][0]}")
    return 0


# The sign-off run must be of the layout that is handed off, since its
# parasitics are.
def layout(arguments):
    report = json.loads(Path(arguments.report).read_text())
    layout_def = Path(arguments.layout_def).resolve()
    digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()
    listed = [value for key, value in report["inputs"].items()
              if (Path(arguments.root) / key).resolve() == layout_def]
    if not listed:
        print(f"handoff: {arguments.report} does not list {layout_def}")
        return 1
    if listed[0] != digest:
        print(f"handoff: the sign-off run in {Path(arguments.report).parent} is of another {layout_def.name}")
        return 1
    print(f"handoff: sign-off run of this layout, verdict {report['verdict']}")
    return 0


# layers of the supply pins and of the obstructions in a LEF abstract
def lef_layers(path):
    supply = set()
    obstruction = set()
    section = None
    use = None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"  PIN (\S+)", line):
            section = "pin"
            use = None
        elif line.startswith("  OBS"):
            section = "obstruction"
        elif re.match(r"  END", line):
            section = None
        elif match := re.match(r"\s+USE (\S+) ;", line):
            use = match.group(1)
        elif match := re.match(r"\s+LAYER (\S+) ;", line):
            if section == "pin" and use in ("POWER", "GROUND"):
                supply.add(match.group(1))
            elif section == "obstruction" and re.fullmatch(r"M\d+", match.group(1)):
                obstruction.add(match.group(1))
    return supply, obstruction


# Chain inputs of a Liberty view that have no setup arc. A chip flow times
# shift with these views, and without the arc it checks no setup into a chain.
def scan_in_without_setup(path):
    text = path.read_text()
    pins = []
    missing = []
    for match in re.finditer(r'pin\("(scan_in\[\d+\])"\) \{', text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        pins.append(match.group(1))
        if not re.search(r"timing_type : setup_rising;", text[match.end():end]):
            missing.append(match.group(1))
    return pins, missing


def views(arguments):
    folder = Path(arguments.dir)
    level = arguments.level
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v",
                f"{level}.odb", f"{level}.def", "chain_order.tsv", "chains.tsv"]
    expected += [f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]
    expected += [f"{level}.{corner}.spef" for corner in ("SS", "TT", "FF")]
    expected += [f"sdc/{mode}.sdc" for mode in arguments.modes]
    problems = [f"{name} is missing" for name in expected
                if not (folder / name).is_file() or (folder / name).stat().st_size == 0]

    for mode in arguments.modes:
        path = folder / "sdc" / f"{mode}.sdc"
        if path.is_file():
            text = path.read_text()
            if "create_clock" not in text:
                problems.append(f"sdc/{mode}.sdc creates no clock")
            if re.search(r"^\s*source\b", text, re.M):
                problems.append(f"sdc/{mode}.sdc sources another file")

    lef = folder / f"{level}.lef"
    if lef.is_file():
        supply, obstruction = lef_layers(lef)
        if supply != set(arguments.supply):
            problems.append(f"{lef.name}: supply pins on {' '.join(sorted(supply)) or 'no layer'},"
                            f" not {' '.join(arguments.supply)}")
        if obstruction != set(arguments.obstruction):
            problems.append(f"{lef.name}: obstructions on {' '.join(sorted(obstruction)) or 'no layer'},"
                            f" not {' '.join(arguments.obstruction)}")

    for corner in ("slow", "typical", "fast"):
        liberty = folder / f"{level}_{corner}.lib"
        if liberty.is_file():
            pins, missing = scan_in_without_setup(liberty)
            if not pins:
                problems.append(f"{liberty.name} has no scan_in pin")
            elif missing:
                problems.append(f"{liberty.name}: no setup arc on {len(missing)} of {len(pins)}"
                                f" scan_in pins ({' '.join(missing)})")

    for problem in problems:
        print(f"handoff {level}: {problem}")
    if problems:
        print(f"handoff {level}: FAIL, {len(problems)} problems")
        return 1
    print(f"handoff {level}: {len(expected)} views in {folder}")
    return 0


# Worst setup at SS and hold at FF of each mode, read back, against the sign-off run
def slack(arguments):
    figures = json.loads(Path(arguments.report).read_text())["figures"]
    logs = Path(arguments.logs)
    rows = []
    failed = 0
    for mode in arguments.modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            log = logs / f"{mode}_{corner}.log"
            text = log.read_text() if log.is_file() else ""
            found = re.search(rf"^readback: {check} {mode} {corner} worst (\S+) ps$", text, re.M)
            signed = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if not found or signed is None:
                rows.append((mode, check, corner, "-", "-", "-", "FAIL (no figure)"))
                failed += 1
                continue
            read = float(found.group(1))
            difference = round(read - signed * 1000, 3) or 0.0
            result = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
            failed += result == "FAIL"
            rows.append((mode, check, corner, f"{read:.3f}", f"{signed * 1000:.3f}", f"{difference:+.3f}", result))
    print(f"{'mode':8} {'check':5} {'corner':6} {'readback_ps':>12} {'signoff_ps':>12} {'diff_ps':>8}  result")
    for row in rows:
        print(f"{row[0]:8} {row[1]:5} {row[2]:6} {row[3]:>12} {row[4]:>12} {row[5]:>8}  {row[6]}")
    if failed:
        print(f"handoff readback: FAIL, {failed} of {len(rows)} figures off sign-off's by more than"
              f" {arguments.tolerance:g} ps")
        return 1
    print(f"handoff readback: PASS, {len(rows)} figures within {arguments.tolerance:g} ps of sign-off's")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of a level")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("modes", help="modes of a sign-off timing file, as NAME:SDC")
    listing.add_argument("timing")
    listing.set_defaults(run=modes)

    run = commands.add_parser("layout", help="the sign-off run is of this layout")
    run.add_argument("--report", required=True)
    run.add_argument("--def", dest="layout_def", required=True)
    run.add_argument("--root", required=True)
    run.set_defaults(run=layout)

    present = commands.add_parser("views", help="every view is there")
    present.add_argument("--dir", required=True)
    present.add_argument("--level", required=True)
    present.add_argument("--modes", nargs="+", required=True)
    present.add_argument("--supply", nargs="+", required=True, help="layers of the LEF's supply pins")
    present.add_argument("--obstruction", nargs="+", required=True, help="metal layers of its obstructions")
    present.set_defaults(run=views)

    compare = commands.add_parser("slack", help="readback slack against the sign-off run")
    compare.add_argument("--report", required=True)
    compare.add_argument("--logs", required=True)
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--tolerance", type=float, default=1.0, help="ps")
    compare.set_defaults(run=slack)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"handoff: {error}")
        sys.exit(1)
