#!/usr/bin/env python3
"""Failing endpoints of flat timing sessions, grouped by the units they join."""

import argparse
import sys
from collections import defaultdict

COLUMNS = ["check", "slack_ps", "start", "end", "start_unit", "end_unit", "port", "sram", "crossing",
           "depth", "cell_ps", "wire_ps", "launch_ps", "capture_ps", "skew_ps", "rvt", "lvt", "slvt"]
FLAGS = {"no", "start", "end", "both"}


class InputError(Exception):
    pass


def parse_endpoint(fields):
    if len(fields) != len(COLUMNS):
        raise ValueError(f"{len(fields)} fields, not {len(COLUMNS)}")
    row = dict(zip(COLUMNS, fields))
    if row["check"] not in ("setup", "hold"):
        raise ValueError(f"check '{row['check']}'")
    for name in ("port", "sram"):
        if row[name] not in FLAGS:
            raise ValueError(f"{name} '{row[name]}'")
    if row["crossing"] not in ("yes", "no"):
        raise ValueError(f"crossing '{row['crossing']}'")
    for name in ("start", "end", "start_unit", "end_unit"):
        if not row[name]:
            raise ValueError(f"empty {name}")
    for name in ("slack_ps", "cell_ps", "wire_ps", "launch_ps", "capture_ps", "skew_ps"):
        row[name] = float(row[name])
    for name in ("depth", "rvt", "lvt", "slvt"):
        row[name] = int(row[name])
        if row[name] < 0:
            raise ValueError(f"negative {name}")
    if not fields[1].startswith("-") or row["slack_ps"] > 0:
        raise ValueError(f"slack {fields[1]} ps is not failing")
    return row


def read_session(path):
    """The header names the session and how many endpoints it failed, so a
    file cut short is caught as well as a broken line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise InputError(f"{path} is empty")
    header = lines[0].split()
    if len(header) != 9 or header[:3] != ["#", "flat", "endpoints"] or header[5] != "setup" or header[7] != "hold":
        raise InputError(f"{path}:1: not a flat endpoint list header: {lines[0]}")
    mode, corner = header[3], header[4]
    try:
        expected = {"setup": int(header[6]), "hold": int(header[8])}
    except ValueError:
        raise InputError(f"{path}:1: endpoint counts not understood: {lines[0]}")
    if len(lines) < 2 or lines[1].lstrip("#").split() != COLUMNS:
        raise InputError(f"{path}:2: column line missing or not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        try:
            rows.append(parse_endpoint(line.split("\t")))
        except ValueError as error:
            raise InputError(f"{path}:{number}: cannot parse ({error}): {line}")
    for check, count in expected.items():
        found = sum(1 for row in rows if row["check"] == check)
        if found != count:
            raise InputError(f"{path}: {found} {check} endpoints listed, the header expects {count}")
    return mode, corner, rows


def flags(row):
    marks = []
    if row["sram"] != "no":
        marks.append(f"sram-{row['sram']}")
    if row["port"] != "no":
        marks.append(f"port-{row['port']}")
    if row["crossing"] == "yes":
        marks.append("cross")
    return ",".join(marks) or "-"


def table(header, rows, left):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        cells = [str(cell).ljust(width) if index in left else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(line, widths))]
        print("  ".join(cells).rstrip())


def shares(row):
    """Cell delay, wire delay and clock skew as parts of their sum in magnitude"""
    total = abs(row["cell_ps"]) + abs(row["wire_ps"]) + abs(row["skew_ps"])
    if total == 0:
        return 0.0, 0.0, 0.0
    return abs(row["cell_ps"]) / total, abs(row["wire_ps"]) / total, abs(row["skew_ps"]) / total


def report_classes(mode, corner, check, rows):
    classes = defaultdict(list)
    for row in rows:
        classes[(row["start_unit"], row["end_unit"], flags(row))].append(row)
    ordered = sorted(classes.items(), key=lambda item: (sum(row["slack_ps"] for row in item[1]),
                                                        min(row["slack_ps"] for row in item[1]), item[0]))
    print(f"\n{check} classes, {mode} {corner}: {len(rows)} endpoints in {len(ordered)} classes, by TNS")
    lines = []
    worst_lines = []
    for number, ((start_unit, end_unit, marks), members) in enumerate(ordered, start=1):
        count = len(members)
        worst = min(members, key=lambda row: row["slack_ps"])
        part = [sum(values) / count for values in zip(*(shares(row) for row in members))]
        cells = [sum(row[vt] for row in members) for vt in ("rvt", "lvt", "slvt")]
        total_cells = sum(cells) or 1
        lines.append([f"{number}", f"{start_unit} -> {end_unit}", marks, count,
                      f"{worst['slack_ps']:.1f}", f"{sum(row['slack_ps'] for row in members):.1f}",
                      f"{sum(row['depth'] for row in members) / count:.1f}",
                      *(f"{100 * value:.0f}" for value in part),
                      f"{sum(row['skew_ps'] for row in members) / count:.1f}",
                      "/".join(f"{100 * value / total_cells:.0f}" for value in cells)])
        worst_lines.append([f"{number}", f"{worst['slack_ps']:.1f}", worst["start"], worst["end"]])
    table(["#", "class", "flags", "count", "worst_ps", "tns_ps", "depth", "cell%", "wire%", "skew%",
           "skew_ps", "R/L/SL%"], lines, {1, 2})
    print(f"\nworst endpoint of each {check} class, {mode} {corner}")
    table(["#", "slack_ps", "start", "end"], worst_lines, {2, 3})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="endpoint lists written by the flat timing sessions")
    arguments = parser.parse_args()

    sessions = []
    try:
        for path in arguments.files:
            mode, corner, rows = read_session(path)
            setup = sum(1 for row in rows if row["check"] == "setup")
            print(f"read {path}: {mode} {corner}, {setup} setup and {len(rows) - setup} hold endpoints")
            sessions.append((mode, corner, rows))
    except InputError as error:
        print(f"timing_classes: FAIL {error}", file=sys.stderr)
        return 1
    names = [(mode, corner) for mode, corner, _ in sessions]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        print(f"timing_classes: FAIL the session {' '.join(duplicates[0])} is given twice", file=sys.stderr)
        return 1

    print("\nfailing endpoints by mode and corner")
    summary = []
    for mode, corner, rows in sessions:
        for check in ("setup", "hold"):
            slacks = [row["slack_ps"] for row in rows if row["check"] == check]
            summary.append([mode, corner, check, f"{min(slacks):.1f}" if slacks else "-",
                            f"{sum(slacks):.1f}", len(slacks)])
    table(["mode", "corner", "check", "wns_ps", "tns_ps", "count"], summary, {0, 1, 2})

    print("\nShares are of |cell| + |wire| + |skew| for each path, averaged over the class;"
          " skew is capture less launch latency, and a path from a port has no launch latency.")
    for mode, corner, rows in sessions:
        for check in ("setup", "hold"):
            members = [row for row in rows if row["check"] == check]
            if members:
                report_classes(mode, corner, check, members)
    return 0


if __name__ == "__main__":
    sys.exit(main())
