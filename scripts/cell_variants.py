#!/usr/bin/env python3
# Simulation models of the LVT and SLVT cells that a netlist uses, as shells around the RVT models

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL)\b")


def main():
    parser = argparse.ArgumentParser(description="Models for the other threshold voltages of ASAP7 cells")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timed", action="store_true",
                        help="copy each RVT model whole, specify block included, for annotated delays")
    arguments = parser.parse_args()

    # ports and directions of each RVT model
    models = {}
    bodies = {}
    for path in arguments.models:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S):
            bodies[match.group(1)] = match.group(0)
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\b([^;]*);", match.group(3)):
                for name in re.findall(r"\w+", names):
                    directions[name] = kind
            ports = re.findall(r"\w+", match.group(2))
            if any(port not in directions for port in ports):
                print(f"cell_variants: {match.group(1)}_ASAP7_75t_R has a port without a direction")
                return 1
            models[match.group(1)] = (ports, directions)

    used = set()
    for path in arguments.netlist:
        used.update(CELL.findall(Path(path).read_text()))
    missing = sorted(f"{cell}_ASAP7_75t_{vt}" for cell, vt in used if cell not in models)
    if missing:
        print(f"cell_variants: no RVT model for {', '.join(missing)}")
        return 1

    with open(arguments.out, "w") as out:
        out.write("// Written by scripts/cell_variants.py: LVT and SLVT cells as their RVT models\n")
        for cell, vt in sorted(used):
            if arguments.timed:
                # The annotated delays and checks act on the specify block of the copy.
                body = bodies[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{vt}", 1)
                out.write(f"\n{body}\n")
                continue
            ports, directions = models[cell]
            out.write(f"\nmodule {cell}_ASAP7_75t_{vt} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {directions[port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            out.write(f"  {cell}_ASAP7_75t_R rvt ({connections});\nendmodule\n")
    print(f"cell_variants: {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
