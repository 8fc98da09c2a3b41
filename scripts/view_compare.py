#!/usr/bin/env python3
"""Compare a level's hand-off timing views and constraints between two releases.

For each Liberty view (slow, typical, fast) it lists the cell's area, the pins
that only one release has, the timing arcs that only one has, and, over the
arcs that both have, how far the delay and constraint tables moved. A table is
summed up by the mean of its values: the two releases' tables may have other
index points, so the figure is a guide, not a point-by-point difference. For
each constraint file it counts the commands that only one release has, by
command name. Every other view is compared file by file: the same bytes, or the
lines that only one release has (the size, for a binary file).
"""

import argparse
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


def groups(text, start, end):
    """Yield (head, body_start, body_end) of each group between start and end."""
    head = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = head.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise ViewError(f"unbalanced group {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else ""


def read_liberty(path):
    text = path.read_text()
    cells = [(name, body, stop) for kind, name, body, stop in groups(text, 0, len(text)) if kind == "library"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} library groups")
    _, library_start, library_end = cells[0]
    cell = [(name, body, stop) for kind, name, body, stop in groups(text, library_start, library_end)
            if kind == "cell"]
    if len(cell) != 1:
        raise ViewError(f"{path}: {len(cell)} cells")
    name, cell_start, cell_end = cell[0]
    cell_text = text[cell_start:cell_end]
    area = float(attribute(cell_text, "area") or "nan")
    pins = {}
    arcs = {}

    def walk(start, end):
        for kind, label, body, stop in groups(text, start, end):
            if kind == "bus":
                walk(body, stop)
            elif kind == "pin":
                pin_text = text[body:stop]
                pins[label] = attribute(pin_text, "direction")
                for timing_kind, _, timing_body, timing_stop in groups(text, body, stop):
                    if timing_kind != "timing":
                        continue
                    timing_text = text[timing_body:timing_stop]
                    key = (label, attribute(timing_text, "related_pin"), attribute(timing_text, "timing_type"),
                           attribute(timing_text, "timing_sense"))
                    tables = {}
                    for table, _, table_body, table_stop in groups(text, timing_body, timing_stop):
                        if table not in TABLES:
                            continue
                        values = re.search(r"values\s*\((.*?)\)\s*;", text[table_body:table_stop], re.S)
                        if not values:
                            raise ViewError(f"{path}: {label} {key[2]} {table} has no values")
                        numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?",
                                                                           values.group(1))]
                        tables[table] = statistics.mean(numbers)
                    arcs.setdefault(key, []).append(tables)

    walk(cell_start, cell_end)
    if not pins:
        raise ViewError(f"{path}: no pins")
    return name, area, pins, arcs


def port(name):
    return name.split("[")[0]


def by_port(names):
    counts = Counter(port(name) for name in names)
    return ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(counts.items()))


def compare_liberty(old_path, new_path):
    old_name, old_area, old_pins, old_arcs = read_liberty(old_path)
    new_name, new_area, new_pins, new_arcs = read_liberty(new_path)
    print(f"{new_path.name}: cell {new_name}, area {old_area:.3f} -> {new_area:.3f} um2")
    only_old = sorted(set(old_pins) - set(new_pins))
    only_new = sorted(set(new_pins) - set(old_pins))
    print(f"  pins: {len(old_pins)} -> {len(new_pins)}; only in the old view: {by_port(only_old) or 'none'}; "
          f"only in the new view: {by_port(only_new) or 'none'}")
    changed_direction = sorted(pin for pin in set(old_pins) & set(new_pins) if old_pins[pin] != new_pins[pin])
    print(f"  pins with another direction: {by_port(changed_direction) or 'none'}")
    kinds_old = Counter((key[2], port(key[0])) for key in old_arcs)
    kinds_new = Counter((key[2], port(key[0])) for key in new_arcs)
    print(f"  arcs: {len(old_arcs)} -> {len(new_arcs)}")
    for kind in sorted(set(kinds_old) | set(kinds_new)):
        if kinds_old[kind] != kinds_new[kind]:
            print(f"    {kind[0]} on {kind[1]}: {kinds_old[kind]} -> {kinds_new[kind]}")
    moves = {}
    for key in set(old_arcs) & set(new_arcs):
        if len(old_arcs[key]) != len(new_arcs[key]):
            continue
        for old_tables, new_tables in zip(old_arcs[key], new_arcs[key]):
            for table in set(old_tables) & set(new_tables):
                moves.setdefault((key[2], table), []).append(
                    (new_tables[table] - old_tables[table], key[0], key[1]))
    print("  arcs in both views, mean of each table, new minus old in ps:")
    print(f"    {'timing type':24} {'table':16} {'arcs':>5} {'median':>8} {'least':>8} {'most':>8}  most at")
    for (kind, table), entries in sorted(moves.items()):
        entries.sort()
        median = statistics.median(entry[0] for entry in entries)
        least, most = entries[0], entries[-1]
        print(f"    {kind:24} {table:16} {len(entries):5d} {median:+8.2f} {least[0]:+8.2f} {most[0]:+8.2f}  "
              f"{most[1]} from {most[2]}")


def sdc_commands(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return Counter(lines)


def compare_sdc(old_path, new_path):
    old = sdc_commands(old_path)
    new = sdc_commands(new_path)
    removed = old - new
    added = new - old
    kinds = Counter()
    for line, count in removed.items():
        kinds[(line.split()[0], "old")] += count
    for line, count in added.items():
        kinds[(line.split()[0], "new")] += count
    summary = ", ".join(f"{name} {kinds[(name, 'old')]}/{kinds[(name, 'new')]}"
                        for name in sorted({name for name, _ in kinds}))
    # The port budgets count from the register nearest the mean clock arrival,
    # which a new layout may change: compare once more with that pin set aside.
    reference = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")
    new_rest = Counter()
    for line, count in new.items():
        new_rest[reference.sub("-reference_pin REF", line)] += count
    old_rest = Counter()
    for line, count in old.items():
        old_rest[reference.sub("-reference_pin REF", line)] += count
    pins_old = {match.group(0) for line in old for match in [reference.search(line)] if match}
    pins_new = {match.group(0) for line in new for match in [reference.search(line)] if match}
    print(f"{new_path.name}: {sum(old.values())} -> {sum(new.values())} commands, "
          f"{sum(removed.values())} only in the old, {sum(added.values())} only in the new"
          f"{'; by command, old/new: ' + summary if summary else ''}; "
          f"reference pins {len(pins_old)} -> {len(pins_new)}, "
          f"{'the same' if pins_old == pins_new else 'other'}; with the reference pin set aside, "
          f"{sum((old_rest - new_rest).values())} only in the old and {sum((new_rest - old_rest).values())} "
          f"only in the new")


# views other than Liberty and SDC, by their file names in the level's folder
TEXT_VIEWS = (".v", ".def", ".spef", ".lef", ".tsv")


def compare_files(old_folder, new_folder):
    old_names = {path.name for path in old_folder.iterdir() if path.is_file() and path.suffix != ".lib"}
    new_names = {path.name for path in new_folder.iterdir() if path.is_file() and path.suffix != ".lib"}
    if not old_names or old_names != new_names:
        raise ViewError(f"view files differ, only in the old: {' '.join(sorted(old_names - new_names)) or 'none'}, "
                        f"only in the new: {' '.join(sorted(new_names - old_names)) or 'none'}")
    for name in sorted(old_names):
        old_bytes = (old_folder / name).read_bytes()
        new_bytes = (new_folder / name).read_bytes()
        if old_bytes == new_bytes:
            print(f"{name}: the same file, {len(new_bytes):,} bytes")
        elif name.endswith(TEXT_VIEWS):
            old_lines = Counter(old_bytes.decode().splitlines())
            new_lines = Counter(new_bytes.decode().splitlines())
            print(f"{name}: {sum(old_lines.values()):,} -> {sum(new_lines.values()):,} lines, "
                  f"{sum((old_lines - new_lines).values()):,} only in the old, "
                  f"{sum((new_lines - old_lines).values()):,} only in the new")
        else:
            print(f"{name}: differs, {len(old_bytes):,} -> {len(new_bytes):,} bytes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", type=Path, help="the earlier release's hand-off folder of the level")
    parser.add_argument("new", type=Path, help="the later release's hand-off folder of the level")
    parser.add_argument("level")
    args = parser.parse_args()
    try:
        for role in ("slow", "typical", "fast"):
            old_path = args.old / f"{args.level}_{role}.lib"
            new_path = args.new / f"{args.level}_{role}.lib"
            for path in (old_path, new_path):
                if not path.is_file():
                    raise ViewError(f"{path} is missing")
            compare_liberty(old_path, new_path)
        old_sdc = sorted((args.old / "sdc").glob("*.sdc"))
        new_sdc = sorted((args.new / "sdc").glob("*.sdc"))
        if not old_sdc or [path.name for path in old_sdc] != [path.name for path in new_sdc]:
            raise ViewError(f"constraint files differ: {[p.name for p in old_sdc]} and {[p.name for p in new_sdc]}")
        for old_path, new_path in zip(old_sdc, new_sdc):
            compare_sdc(old_path, new_path)
        compare_files(args.old, args.new)
    except (ViewError, OSError, ValueError) as error:
        print(f"view_compare: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
