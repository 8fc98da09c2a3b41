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

**Both levels pass the whole sign-off.** The slice partition and the top
level, with its four routed slices, each end with SIGNOFF PASS on their
current GDS, and both runs are recorded in `runs/signoff.csv`. The project's
own checks (flat timing, flat clock, scan shift, four-state reset, MBIST on
the routed netlists, SLVT share and the floorplan checks) pass on the same
layouts.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +8.4 ps, hold +5.3 ps; SIGNOFF PASS | slice sign-off, recorded in `runs/signoff.csv` |
| core clock at SS, top | 943 ps, every mode, both corners | setup +151.3 ps, hold +11.5 ps | top sign-off, recorded in `runs/signoff.csv` |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8.00 cycles a tile, 8 lanes | bench `+test=workload` |
| slice size | about 24,000 cells | 24,637 synthesized (22,877 at 4 lanes), 29,850 placed with taps | slice sign-off |
| top own size | about 16,000 cells | about 8,700 synthesized | top outline record |
| slice outline | 1.5:1, 53% | 100.44 x 149.58 um, 51.6% routed | slice sign-off |
| top outline | 2:1 | 429.84 x 216.00 um | top outline record |
| channels between slices | at most 12 um | 4.3 um | top outline record |
| slice clock tree | at most 270 ps (plan) | 255.2 ps insertion, 22.7 ps skew (slow corner, own check) | slice back-end record |
| flat insertion and skew | at most 600 ps, 100 ps | 414.4 ps and 61.6 ps (slow), trunk 96.7 ps matched within 19.3 ps (plan 220 ps, 20 ps), on the routed levels' extracted wires | `make cdec_top-clock` on the kept top |
| flat timing | every mode, both corners | worst setup +45.6 ps (capture, slow), worst hold +9.5 ps (fast) | `make flat-timing-cdec_top` on both levels' sign-off netlists and parasitics |
| static IR drop | 0.4% slice, 2.0% top | slice 0.28%; top 1.19% VDD, 1.62% VSS | slice and top sign-off |
| scan chains | balanced within 10% | slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%) | scan shift run on the placed levels |
| SLVT share | at most 25% of cells | slice 1.7%, top's own cells 0.4%, flat 1.5% of 138,690 cells | `make slvt-share` on both sign-off netlists |
| MBIST | pass, signatures as the model | pass with all 12 signatures equal to the model's, on the routed top and slice netlists | `make mbist-netlist` |
| DRC, LVS | clean | both levels pass the deck and LVS; 0 router markers | slice and top sign-off |

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

## Status

RTL freeze is at commit 3e2b435. Coverage is above 90% of lines and branches
at both levels and runs in CI. Later RTL changes need a reason from a report, a
review or a failing test.

Done: specification, interface and integration documents, design review,
reference model, RTL, the self-checking top-level testbench (coverage and
mutants at both levels), constraints for every mode at both levels, both
levels from RTL to GDS with whole sign-off runs, scan swap and
placement-ordered stitching with a chain description traced against the
netlist, the scan shift simulation through every chain, the four-state reset
run, flat timing and flat clock, SLVT share and MBIST on the routed netlists.
The layout records are in `runs/`.

Not run: `make signoff` from a clean build in one go. Its parts ran one by
one on the kept layouts (see the records).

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
- The drop analysis draws a hardened block's current at the middle of each
  of its supply pins, so the top's M6 pair is set across the slices' middle
  line. Each register file counts with 5 mW on top of its Liberty power
  (10.8 mW in all), so the drop is pessimistic there.
- The deck runs on 190 of the top's 946 windows, as sign-off draws them;
  the other windows are not checked.
- The slices' clock pins match within 19.3 ps against the plan's 20 ps.
- A GDS carries its write time, so a level rebuilt from unchanged inputs
  (for example after a change to `tools/layout.mk`, which every stage reads)
  gets a GDS that its earlier sign-off run has not judged.
- The comment on the slice's scan port delays still speaks of a lockup latch
  at the top in front of the slice's chain input. The 6 ns budget still holds
  (the tester's 4 ns and the top's wires), and the comment is left so that the
  signed-off slice is not rebuilt.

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
| `doc/` | specification, interface, integration notes, design review, scan and memory BIST for test engineering |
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
