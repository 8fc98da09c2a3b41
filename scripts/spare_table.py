#!/usr/bin/env python3
# Spare-cell group tables for the integration notes, from the spare check's group tables

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["group", "x_um", "y_um", "row", "cells"]
TIES = ["tielo", "tiehi"]


class TableError(Exception):
    pass


def read_groups(path):
    log = path.with_suffix(".log")
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"{path} is missing or empty")

    # The check writes its table before its verdict, so a failing level's table is refused.
    if not log.is_file() or "spare check: PASS" not in log.read_text().splitlines():
        raise TableError(f"{log} is missing or holds no passing spare check")

    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise TableError(f"{path}: the header is not {' '.join(HEADER)}")

    groups = []
    for number, row in enumerate(rows[1:]):
        if len(row) != len(HEADER):
            raise TableError(f"{path}: row {number + 2} has {len(row)} fields")
        name, x, y, orient, cells = row
        if name != f"spare_g{number:02d}":
            raise TableError(f"{path}: row {number + 2} is {name}, expected spare_g{number:02d}")
        counts = {}
        for cell in cells.split():
            match = re.fullmatch(r"([a-z0-9]+)_[0-9]+", cell)
            kind = cell if cell in TIES else match.group(1) if match else None
            if kind is None:
                raise TableError(f"{path}: {name} has a cell {cell} outside the naming scheme")
            counts[kind] = counts.get(kind, 0) + 1
        groups.append((name, float(x), float(y), orient, counts))
    if not groups:
        raise TableError(f"{path} holds no group")
    return groups


def simple_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def level_table(path):
    groups = read_groups(path)

    # kinds in the order of the groups' rows, ties last
    kinds = []
    for _, _, _, _, counts in groups:
        kinds += [kind for kind in counts if kind not in kinds and kind not in TIES]
    kinds += TIES

    # The check lists a used group's free cells only, so a group with fewer
    # cells of a kind than the fullest group is partial.
    full = {kind: max(counts.get(kind, 0) for *_, counts in groups) for kind in kinds}
    rows = []
    partial = 0
    for name, x, y, orient, counts in groups:
        label = f"``{name}``"
        if any(counts.get(kind, 0) < full[kind] for kind in kinds):
            label += " (partial)"
            partial += 1
        rows.append([label, f"{x:.3f}", f"{y:.3f}", orient] + [counts.get(kind, 0) for kind in kinds])
    header = ["group", "x (um)", "y (um)", "row"] + kinds
    cells = sum(sum(counts.values()) for *_, counts in groups)
    title = f"``{path.stem}``: {len(groups)} groups, {cells} cells"
    if partial:
        title = f"``{path.stem}``: {len(groups)} groups ({partial} partial), {cells} free cells"
    return f"{title}\n\n{simple_table(header, rows)}"


def main():
    parser = argparse.ArgumentParser(description="reStructuredText tables of the spare-cell groups")
    parser.add_argument("tables", nargs="+", type=Path, help="LEVEL.tsv written by make spare-check-LEVEL")
    args = parser.parse_args()
    try:
        print("\n\n".join(level_table(path) for path in args.tables))
    except TableError as error:
        print(f"spare_table: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
