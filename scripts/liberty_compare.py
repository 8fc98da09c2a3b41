#!/usr/bin/env python3
"""Compare boundary slacks of the top timed with the slice views against flat timing."""

import argparse
import csv
import re
import sys
from pathlib import Path

CLASSES = ("into", "out_of")
CHECKS = ("setup", "hold")

# Sign-off takes setup from the slow corner and hold from the fast one, so
# those two are held to the bound. The other pair is reported.
BOUND_AT = {("setup", "SS"), ("hold", "FF")}

# Slice pins left out of the bound, by port and check
# test_mode is a static crossing from the TAP, bounded by a 10 ns maximum
# delay that ends at the slice's registers when the slice is read flat and at
# its pin when it is read by the view, so the view counts the slice's own
# test_mode tree as slack. From release 2.0 the views hold a setup arc on
# scan_in, but its paths start at the top's scan_in ports, whose budget counts
# from the mean clock arrival at the block's registers: read flat that mean
# takes in the slices' registers, by the views only the top's own, so the
# readings start the same path from clock arrivals about 29 ps apart and the
# difference is the constraint's, not the view's.
LEFT_OUT = {
    ("test_mode", "setup"): "maximum delay ends at the pin by the view, at the registers flat",
    ("scan_in", "setup"): "port budget counts from another mean clock arrival in each reading",
}

WORST_LINE = re.compile(
    r"^boundary: (\S+) (\S+) (into|out_of) (setup|hold) worst (\S+) ps from (\S+) to (\S+)$"
)


def read_session(folder, reading, mode, corner, problems):
    base = folder / f"{reading}_{mode}_{corner}"
    log = base.with_suffix(".log")
    table = base.with_suffix(".csv")
    status = base.with_suffix(".status")
    if not log.exists() or not table.exists() or not status.exists():
        problems.append(f"{base.name}: log, pin table or status missing")
        return None, None
    text = log.read_text()
    if status.read_text().strip() != "0" or "\nboundary: PASS\n" not in text:
        failed = [line for line in text.splitlines() if "FAIL" in line][:3]
        problems.append(f"{base.name}: session did not pass {failed}")
    worst = {}
    for line in text.splitlines():
        match = WORST_LINE.match(line)
        if match and match.group(1) == mode and match.group(2) == corner:
            worst[(match.group(3), match.group(4))] = (float(match.group(5)), match.group(6), match.group(7))
    for label in CLASSES:
        for check in CHECKS:
            if (label, check) not in worst:
                problems.append(f"{base.name}: no worst {label} {check} path")
    pins = {}
    with table.open() as handle:
        for row in csv.DictReader(handle):
            for check in CHECKS:
                value = row[f"{check}_ps"]
                pins[(row["class"], row["pin"], check)] = float(value) if value else None
    if not pins:
        problems.append(f"{base.name}: empty pin table")
    return worst, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--bound", required=True, type=float, help="largest optimism of a view in ps")
    parser.add_argument("--worst", type=int, default=200, help="worst pins of each class compared on their own")
    args = parser.parse_args()

    problems = []
    runs = []
    for line in args.sessions.read_text().splitlines():
        reading, mode, corner, _ = line.split()
        if (mode, corner) not in runs:
            runs.append((mode, corner))
    if not runs:
        problems.append("no sessions")

    summary = []
    pin_rows = []
    left_out = []
    differences = []
    for mode, corner in runs:
        flat_worst, flat_pins = read_session(args.folder, "flat", mode, corner, problems)
        view_worst, view_pins = read_session(args.folder, "view", mode, corner, problems)
        if flat_pins is None or view_pins is None:
            continue
        if set(flat_pins) != set(view_pins):
            problems.append(f"{mode} {corner}: pins differ between the flat and the view tables")
        for label in CLASSES:
            for check in CHECKS:
                bound = (check, corner) in BOUND_AT
                flat = flat_worst.get((label, check))
                view = view_worst.get((label, check))
                if flat and view:
                    summary.append((mode, corner, label, check, flat, view, bound))
                    if bound and view[0] - flat[0] > args.bound:
                        problems.append(
                            f"{mode} {corner} {label} {check}: worst path {view[0] - flat[0]:.2f} ps "
                            f"more optimistic than flat, bound {args.bound} ps"
                        )
                matched = []
                untimed = []
                for key, flat_slack in flat_pins.items():
                    if key[0] != label or key[2] != check or flat_slack is None:
                        continue
                    view_slack = view_pins.get(key)
                    port = key[1].split("/")[-1].split("[")[0]
                    if (port, check) in LEFT_OUT:
                        left_out.append((mode, corner, label, check, key[1], flat_slack, view_slack))
                        continue
                    if view_slack is None:
                        untimed.append(key[1])
                        continue
                    matched.append((flat_slack, view_slack, key[1]))
                    differences.append((mode, corner, label, check, key[1], flat_slack, view_slack))
                if bound and untimed:
                    problems.append(
                        f"{mode} {corner} {label} {check}: {len(untimed)} pins timed flat but not by the view, "
                        f"first {untimed[0]}"
                    )
                if not matched:
                    problems.append(f"{mode} {corner} {label} {check}: no pin timed by both")
                    continue
                matched.sort()
                worst_pins = matched[: args.worst]
                optimism = max(matched, key=lambda entry: entry[1] - entry[0])
                pessimism = min(matched, key=lambda entry: entry[1] - entry[0])
                worst_optimism = max(entry[1] - entry[0] for entry in worst_pins)
                pin_rows.append((mode, corner, label, check, len(matched), len(untimed), len(worst_pins),
                                 worst_optimism, optimism, pessimism, bound))
                if bound and optimism[1] - optimism[0] > args.bound:
                    problems.append(
                        f"{mode} {corner} {label} {check}: {optimism[2]} {optimism[1] - optimism[0]:.2f} ps "
                        f"more optimistic than flat, bound {args.bound} ps"
                    )

    print("Worst boundary path of each class, slack in ps (* held to the bound)")
    print(f"{'mode':8} {'cor':3} {'class':6} {'check':5} {'flat':>9} {'view':>9} {'view-flat':>9}  path by the view")
    for mode, corner, label, check, flat, view, bound in summary:
        mark = "*" if bound else " "
        print(f"{mode:8} {corner:3} {label:6} {check:5} {flat[0]:9.2f} {view[0]:9.2f} {view[0] - flat[0]:+9.2f}{mark} "
              f"{view[1]} -> {view[2]}")
    print()
    print(f"Boundary pins matched by name, view minus flat in ps, over every pin and the {args.worst} worst by flat slack")
    print(f"{'mode':8} {'cor':3} {'class':6} {'check':5} {'pins':>5} {'only':>4} {'worst':>6} "
          f"{'most optimistic':>16} {'pin':28} {'most pessimistic':>17} pin")
    for mode, corner, label, check, count, untimed, worst_count, worst_optimism, optimism, pessimism, bound in pin_rows:
        mark = "*" if bound else " "
        print(f"{mode:8} {corner:3} {label:6} {check:5} {count:5d} {untimed:4d} {worst_optimism:+6.2f} "
              f"{optimism[1] - optimism[0]:+15.2f}{mark} {optimism[2]:28} {pessimism[1] - pessimism[0]:+17.2f} "
              f"{pessimism[2]}")

    print()
    print("Pins left out of the bound, worst slack in ps over every mode and corner")
    print(f"{'port':9} {'check':5} {'pins':>5} {'flat':>9} {'view':>9}  reason")
    for (port, check), reason in LEFT_OUT.items():
        entries = [entry for entry in left_out if entry[3] == check and entry[4].split("/")[-1].split("[")[0] == port]
        flat = min((entry[5] for entry in entries), default=None)
        view = min((entry[6] for entry in entries if entry[6] is not None), default=None)
        flat_text = f"{flat:9.2f}" if flat is not None else f"{'-':>9}"
        view_text = f"{view:9.2f}" if view is not None else f"{'-':>9}"
        print(f"{port:9} {check:5} {len(entries):5d} {flat_text} {view_text}  {reason}")

    with (args.folder / "pins.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "class", "check", "pin", "flat_ps", "view_ps", "view_minus_flat_ps"])
        for mode, corner, label, check, pin, flat_slack, view_slack in differences:
            writer.writerow([mode, corner, label, check, pin, f"{flat_slack:.2f}", f"{view_slack:.2f}",
                             f"{view_slack - flat_slack:.2f}"])

    print()
    for problem in problems:
        print(f"liberty_compare: FAIL {problem}")
    if problems:
        print(f"liberty_compare: FAIL {len(problems)} problems")
        return 1
    print(f"liberty_compare: PASS, no view more than {args.bound} ps more optimistic than flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
