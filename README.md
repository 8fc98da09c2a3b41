# Lakelet-CDEC

Lakelet-CDEC is a four-slice color-tile decoder for the render-output path of a
desktop GPU. Compressed 8x8 tiles (4x MSAA, RGBA8, at most 2 Kbit) arrive from
the L2 fabric on a 256-bit stream, wait in a 16-tile buffer and are decoded by
four identical slices, each of which streams 256 samples a tile to its own
render-output port. The block is built in ASAP7 for 1.06 GHz at the slow corner,
with full scan, memory BIST on all twelve SRAMs and an IEEE 1149.1 TAP. It is
hardened at two levels: the slice partition `cdec_slice`, placed four times,
and the top level `cdec_top`.

![Routed top level with its four slices](runs/cdec_top_final.png)

**The design is not signed off.** The slice partition passes the whole
sign-off. The top level is routed to GDS with no router marker. Its whole
sign-off run had not finished (DRC and mutants were still running); of the
checks that had reported, static IR drop, equivalence and the RTL check fail
and the rest pass (see Status and `signoff/pending`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +8.4 ps, hold +5.3 ps; SIGNOFF PASS | slice sign-off, recorded in `runs/signoff.csv` (commit ffc28e2) |
| core clock at SS, top | 943 ps | setup +135.8 ps, hold +14.5 ps on extracted wires after the ECO, flow's timer | top back-end record (commit 3472f30) |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8.00 cycles a tile, 8 lanes | bench `+test=workload` |
| slice size | about 24,000 cells | 24,637 synthesized (22,877 at 4 lanes), 29,850 placed with taps | slice sign-off |
| top own size | about 16,000 cells | about 8,700 synthesized | top outline record |
| slice outline | 1.5:1, 53% | 100.44 x 149.58 um, 51.6% routed | slice sign-off |
| top outline | 2:1 | 429.84 x 216.00 um | top outline record |
| channels between slices | at most 12 um | 4.3 um | top outline record |
| slice clock tree | at most 270 ps (plan) | 255.2 ps insertion, 22.7 ps skew (slow corner, own check) | slice back-end record |
| flat insertion and skew | at most 600 ps, 100 ps | 422.5 ps and 50.4 ps (slow), trunk 123.3 ps matched within 4.0 ps, on the routed levels' extracted wires | top clock check (commit ca663bd) |
| static IR drop | 0.4% slice, 2.0% top | slice 0.28%; top 5.33% VDD, 5.22% VSS (fails, at the tile-buffer register files) | slice sign-off; top sign-off run in progress |
| scan chains | balanced within 10% | slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%) | scan shift run on the placed levels |
| SLVT share | at most 25% of cells | slice 2.6% of its final netlist | SLVT check |
| MBIST | pass, signatures as the model | pass with all 12 signatures on the placed top with the routed slice netlist; routed top not run | MBIST netlist check |
| DRC, LVS | clean | slice clean; top LVS clean, router markers 0, DRC not finished | slice sign-off; top sign-off run in progress |

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

## Status

RTL freeze is at commit 3e2b435. Coverage is above 90% of lines and branches
at both levels and runs in CI. Later RTL changes need a reason from a report, a
review or a failing test.

Done: specification, interface and integration documents, design review,
reference model, RTL, the self-checking top-level testbench (coverage and
mutants at both levels), constraints for every mode at both levels, the slice
from RTL to GDS with a passing whole sign-off, the top to global route, scan
swap and placement-ordered stitching, the equivalence step, the scan shift
simulation through every chain, the four-state reset run, flat timing, SLVT
share and MBIST on the netlist.

Open: the top level's static IR drop (the cure that fixed the slice, a strap
pair between the M5 straps over each register file, is untried at the top),
the 16 slice chain inputs that equivalence and the RTL check see as changed by
scan stitching, the top's DRC and mutant results, and the flat timing and MBIST
runs on the routed top netlist, which read the top's sign-off netlist and
parasitics. Known items are listed in `signoff/pending`.

Known misses and weaknesses:

- Three mutants survive that no port can show: the header base register
  loaded while idle (`cdec_header_decode.sv`), a bit of the MBIST drain counter
  changed outside its drain state (`cdec_mbist_controller.sv`) and the decode
  counter running while idle (`cdec_decode_sequencer.sv`, whose only effect is
  on an index-map SRAM address while its write enable is low). Both levels
  still meet the mutant bars.
- `GATHER_LANES` = 4 is not simulated at the top, because the bench may not
  override parameters; the gather unit bench runs it.
- The scan shift simulation runs without delays, so it shows order, polarity
  and connectivity but not shift timing, which the shift mode's timing covers.
- Reading `ERROR_COUNT` while the count is changing is not tested.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench`
(with coverage and mutants) on both levels, the slice's flow through
placement with its floorplan and scan check, the equivalence step on the
placed slice, `signoff run --early` on both levels, the scan shift simulation
and the four-state reset run. `make all` builds both levels to placement,
`make cdec_slice-final cdec_top-final` to GDS, `make handoff` collects the
hand-off views under `build/handoff/`, and `make signoff` rebuilds every level
and runs the sign-off command on the slice and then the top, with the project's
own checks. Runs and their records are in [runs/runs.rst](runs/runs.rst).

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
