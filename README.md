# Lakelet-CDEC

Lakelet-CDEC is a four-slice color-tile decoder for the render-output path of a
desktop GPU. Compressed 8x8 tiles (4x MSAA, RGBA8, at most 2 Kbit) arrive from
the L2 fabric on a 256-bit stream, wait in a 16-tile buffer and are decoded by
four identical slices, each of which streams 256 samples a tile to its own
render-output port. The block is built in ASAP7 for 1.06 GHz at the slow corner,
with full scan, memory BIST on all twelve SRAMs and an IEEE 1149.1 TAP. It is
hardened at two levels: the slice partition `cdec_slice`, placed four times,
and the top level `cdec_top`.

![Placed top level with its four slices](runs/cdec_top_place.png)

**The design is not signed off.** Both levels are placed; the clock trees,
routing, GDS and the sign-off runs are still to come (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 943 ps | slice placed WNS +37.0 ps, top +19.3 ps (estimated wires, ideal clocks) | runs table, placement |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8 cycles a tile, 8 lanes (`FIGURE cycles_per_tile`) | bench `+test=workload` |
| slice size | about 24,000 cells | 24,639 cells at 8 lanes, 22,877 at 4 (synthesis of RTL 3e2b435) | runs table |
| top own size | about 16,000 cells | about 8,000 cells | top outline record |
| slice outline | 1.5:1, 53% routed | 100.44 x 149.58 um, 49.4% placed | slice outline record |
| top outline | 2:1 | 429.84 x 216.00 um | top outline record |
| channels between slices | at most 12 um | 4.3 um | top outline record |
| scan chains | balanced within 10% | slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%) | scan shift run |
| SLVT share | at most 25% of cells | 2.2% of the slice's synthesized cells | runs table |
| clock insertion, skew | at most 600 ps, 100 ps | not measured yet | |
| static IR drop | 2.0% top, 0.4% slice | not measured yet | |
| MBIST | pass, signatures as the model | pass in RTL simulation; routed netlist not run yet | bench `+test=mbist` |

Every figure after placement rests on estimated wires, ideal clocks and the
SRAMs' typical-only timing views, so all are estimates.

## Status

Done: specification, interface and integration documents, design review,
reference model, RTL of both levels, the self-checking top-level testbench,
constraints for every mode at both levels, the flow to placement at both
levels on a designed floorplan, scan swap and stitching, the equivalence step,
the scan shift simulation through every chain and the four-state reset run.

Open: clock trees, routing, GDS, the hand-off views and the whole sign-off at
either level. Items that fail are listed in `signoff/pending`.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench`
(with coverage and mutants) on both levels, the slice's flow through
placement with its floorplan and scan check, the equivalence step on the
placed slice, `signoff run --early` on both levels, the scan shift simulation
and the four-state reset run. `make all` builds both levels to placement.

The project needs the sign-off command `signoff` (the project's sign-off, which
judges what is built), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, Yosys and Python 3. The synthesis, layout, simulation and
equivalence programs and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `model/` | reference model and the generator of the test cases |
| `tb/` | top-level testbench, unit testbenches, scan shift and reset benches |
| `tests/` | model tests; `tests/cases/` holds generated cases and failing inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, macros, power grid, scan and clock-tree hooks |
| `tools/` | synthesis, layout, simulation and equivalence tool files |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | table of runs, run records and layout pictures |
