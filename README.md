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

The latest declared release is 2.1, the design at commit 5592783. It is
release 2.0 with the version field of `IDCODE` (bits 31:28) set to 0x2, made in
metal alone on the spare cells of 2.0's routed top, so the block reads
0x2CDEC001 (interface, section "TAP"). Its slices and the top's base layers are
release 2.0's.

## Targets and results

Every figure is of release 2.1 and comes from its release run (`make signoff`
at commit 5592783, run record [Release 2.1 run](runs/release_2_1.rst)) or from
`make handoff handoff-readback` in the same checkout. The run rebuilt release
2.0's levels, equal by SHA-256 to 2.0's release run, and signed them off
(`cdec_slice`, `cdec_top`) before the ECO stage built 2.1's top on them
(`cdec_top-eco`). Where the last column names a make target, the figure is
that target's step in the run.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +11.1 ps, hold +4.0 ps; SIGNOFF PASS | slice sign-off |
| core clock at SS, top | 943 ps, every mode, both corners | setup +164.9 ps, hold +10.5 ps; SIGNOFF PASS, with equivalence to the patched RTL's synthesis | ECO sign-off |
| metal-only change | spare cells alone; no cell added, removed, resized or moved | an AND2 and an AO22 of group `spare_g07`, 10.3 and 12.1 um from their registers; 8 nets routed again on M1 to M5 with V1 to V4 (9 masks); base layers, placement, clock tree, pins, outline and V5 to V9 frozen; 0 router markers | ECO sign-off, goals and `frozen`; [Release 2.1 ECO of the top](runs/eco_2_1.rst) |
| `IDCODE` | 0x2CDEC001 | 0x2CDEC001 in the top's bench, the MBIST netlist runs and the timed runs | ECO sign-off, `mbist-netlist-eco`, `sdf-sim-eco-wait` |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8 cycles a tile, 8 lanes | ECO sign-off, bench `+test=workload` |
| error count | holds at 255 until `rst_n` (since 1.1) | 255 from the 255th drop on, 0 after a core reset | ECO sign-off, bench `+test=errors +saturation` |
| slice size | about 24,000 cells | 24,637 synthesized, 30,188 placed | slice sign-off |
| top own size | about 16,000 cells (plan) | 8,627 synthesized from the patched RTL, 16,939 placed (as 2.0) | ECO sign-off |
| spare cells | about 1% of each level's cells, within reach of every register | slice as 2.0: 25 groups of 14 cells, worst register 45.8 um from a group (reach 78 um); top: 2 of `spare_g07`'s cells used, 15 groups full and `spare_g07` partial, worst register 60.16 um from a full group (reach 58 um, 4 registers beyond it, each within 24 um of `spare_g07`) | `spare-check-cdec_slice`, `spare-check-cdec_top-eco` |
| slice outline | 1.5:1, die 14,450 to 14,760 um2 | die 99.144 x 147.69 um (14,643 um2), core 96.984 x 145.53 um | slice sign-off, goals |
| slice utilization | 53% | 53.2% (cells, taps and macros over the core, spares counted) | slice sign-off |
| top outline | 2:1, die at most 92,900 um2 | die 424.656 x 213.30 um (90,579 um2), core 422.496 x 211.14 um | ECO sign-off |
| top utilization | none given | 70.1% (slices and register files included) | `cdec_top-eco-check` |
| channels between slices | at most 12 um | 4.32 um | floorplan script; placement frozen in the ECO sign-off |
| slice clock tree | at most 270 ps (plan) | 252.0 ps insertion, 18.7 ps skew (slow); 151.1 ps, 14.2 ps (fast) | `cdec_slice-clock` |
| flat insertion and skew | at most 600 ps, 100 ps | 415.0 ps and 53.1 ps (slow), 248.8 ps and 39.2 ps (fast); trunk 122.2 ps matched within 7.4 ps | `cdec_top-eco-clock` |
| flat timing | every mode, both corners | slice worst setup +11.6 ps, hold +4.6 ps; top with its slices worst setup +45.4 ps (capture, slow), hold +9.3 ps (fast) | `flat-timing-cdec_slice`, `flat-timing-cdec_top-eco` |
| Liberty views against flat | at most 5 ps optimistic (own bound) | at most +3.15 ps optimistic at any pin held to the bound; `scan_in` setup listed apart | `liberty-vs-flat-eco` |
| timed netlist simulation | TAP at 50 MHz, MBIST at 943 ps, scan shift at 100 MHz, SS and FF, no timing-check violation | all six runs pass with 0 violations and no unknown on a checked output; every pass flag and signature as the model's; 11 first synchronizer flops without checks, by a list with reasons ([timed simulation](runs/sdf_sim.rst)) | `sdf-sim-eco-start`, `sdf-sim-eco-wait` |
| static IR drop | 0.4% slice, 2.0% top | slice 0.27%, top 1.66% (worse rail) | slice and ECO sign-off |
| power at the workload | none given | slice 30.83 mW, block 182.32 mW | slice and ECO sign-off |
| scan chains | balanced within 10% | slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%); no spare register on a chain | `scan-shift-cdec_slice`, `scan-shift-cdec_top-eco` |
| stuck-at patterns | none given | slice 86.33% fault, 100.00% test coverage, 3,195 patterns; 2.1 top 85.97% and 100.00%, 12,130 patterns, the same set as 2.0's; both read back with 0 mismatches | `atpg-wait`, `atpg-eco-wait` |
| SLVT share | at most 25% of cells | slice 2.6%, top's own cells 0.9%, flat 2.4% of 137,691 cells | `slvt-share-eco` |
| MBIST | pass, signatures as the model | pass, all 12 signatures equal to the model's on the routed netlists, with the done-edge, reset and test-mode runs; the run with one macro stuck fails it | `mbist-netlist-eco`, `mbist-netlist-wait-eco` |
| DRC, LVS | clean | both levels pass the deck and LVS; 0 router markers | slice and ECO sign-off |
| hand-off views | every view, timing as signed off | every view of release 2.1 (22 of the slice, 24 of the top, the top's from the ECO database); each mode read back within 0.001 ps of sign-off's worst setup and hold; compared with 2.0's in the integration notes | `make handoff handoff-readback` |
| 2.0's layouts | equal to its release run's | GDS and DEF of both levels equal by SHA-256 to `runs/release_2_0.sha256` | `release-2.0-checksums` |

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

The release run was `make signoff` in a fresh clone of commit 5592783 with an
empty build folder and an empty HOME, on 25 December (168 minutes on 8
threads). It rebuilt release 2.0's levels from RTL to GDS, checked them
against 2.0's checksums, signed them off, built the ECO on the top and signed
it off, with the recorded figures met and every own check passing:

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cdec_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    38 passed, 0 failed

## Releases

| release | commit | what it is | `IDCODE` | run record with its figures |
|---|---|---|---|---|
| 1.0 | 2eacb1d | the first signed-off design | 0x1CDEC001 | [Release run](runs/release.rst) |
| 1.1 | 111f73c | release 1.0 with one functional ECO at the top, in which `ERROR_COUNT` holds at 255 instead of wrapping to 0, with 1.0's slices | 0x1CDEC001 | [Release 1.1 run](runs/release_1_1.rst), and the ECO in [Release 1.1 ECO of the top](runs/eco.rst) |
| 2.0 | 75f0669 | both levels rebuilt, with 1.1's change in the RTL ([Release 2.0: the error count's hold at 255 in the RTL](runs/error_count_in_rtl.rst)) and spare-cell groups in the base layers for metal-only ECOs: 25 in each slice and 16 at the top, of 12 gates and a register each (specification, section "Spare cells", with their table in the integration notes) | 0x1CDEC001 | [Release 2.0 rebuild](runs/release_2_0.rst), with its targets table in section "Targets at release" |
| 2.1 | 5592783 | release 2.0 with the `IDCODE` version 0x2, a metal-only ECO on two spare cells of the top, with 2.0's slices | 0x2CDEC001 | [Release 2.1 run](runs/release_2_1.rst), the ECO in [Release 2.1 ECO of the top](runs/eco_2_1.rst), its own checks in [Own checks on the release 2.1 top](runs/release_2_1_checks.rst) and its timed runs in [Timed simulation of the final netlists](runs/sdf_sim.rst) |

Releases 1.0 and 1.1 are rebuilt from their own commits (there, `make
release-1.0-checksums` checks 1.0's GDS and DEF against
`runs/release_1_0.sha256`); main's `make` builds 2.0, and the ECO stage builds
2.1 on it. The run records of 1.0, 1.1 and 2.0 give those releases' targets
tables and what each closed.

## Closed and open

Closed in release 2.1: the `IDCODE` version in the RTL patch and the bench
patch, with the patched bench seen failing on 2.0's RTL (`make
bench-idcode-fail`); the metal-only ECO stage on 2.0's spares with its own
sign-off configuration (`frozen` layers and goals of no cell added, removed,
resized or moved); the spare check on the ECO'd top; the timed simulation of
the final netlists at SS and FF, with each bench seen failing on a clock too
fast; every own check on the 2.1 top; stuck-at patterns generated again for
it; 2.0's layouts checked against its checksums; the hand-off views of 2.1
with their comparison against 2.0's; and the documents. Nothing is listed in
`signoff/pending`.

Open are the known weaknesses below. The run records of 2.1, 2.0 and 1.1 give
each one in full, with its figures and runs (section "Known weaknesses").

Of release 2.1:

- The used group `spare_g07` is partial, and four registers near the TAP
  are now beyond the 58 um reach of a full group (at most 60.16 um), each
  within 24 um of `spare_g07`'s free cells.
- The stuck-at set is 2.0's, since the new gates feed unscanned TAP flops.
- The timed runs carry no OCV derate or clock uncertainty, time the SRAMs
  from typical Liberty, read `ERROR_COUNT` only as zero and sweep no
  `tck`/`clk` phase.
- `test_mode` reaches core registers without a synchronizer, so the tester
  changes it only with `clk` stopped (specification, section "Test modes").
- Releases 1.0, 1.1 and 2.0 all read `IDCODE` 0x1CDEC001, although their
  netlists and stuck-at pattern sets differ, so for their dies a tester must
  take the release from the lot records (*Lakelet-CDEC scan and memory
  BIST*, section "Identifying the release").

Of releases 1.0, 1.1 and 2.0, and still of 2.1:

- Three mutants survive that no port can show. Both levels still meet the
  mutant bars.
- `GATHER_LANES` = 4 is simulated only in the gather unit testbench, not at
  the top.
- The scan shift simulation of 1.0 to 2.0 has no delays (2.1's timed runs
  shift every chain with delays, but no pattern). Only 64 slice patterns were
  simulated through the chains, no transition faults were run, the top's
  pattern set is 3.7 times the slice's, and the top's patterns were not
  delivered through the TAP sequence.
- `ERROR_COUNT` read while it changes is tested with crossing delays only in
  the TAP unit testbench, and on no netlist.
- The MBIST netlist runs use one phase of `tck`, one point for the core reset
  and `test_mode` set before the start. The sweep of 40 phases was a one-off
  RTL run.
- The drop analysis draws a block's current at the middle of its supply pins,
  and counts 5 mW per register file on top of its Liberty power.
- The deck runs on the windows that sign-off samples, not on the whole die.
- The hand-off read-back compares only the worst setup and hold of each mode,
  and no chip flow has read the views.

Of release 2.0:

- The spare registers' clocks are tied low, so a fix that uses one adds a
  load to a clock leaf, and the tree's skew is left to that ECO's sign-off.
- The spares' reach is a Manhattan distance, not a routed wire.
- The Liberty comparison leaves setup on `scan_in` out of its bound.
- The comparison of 2.0's views with 1.1's is a guide by table means.
- The strips kept for the register files' hold buffers end free of cells.
- The top's stuck-at run aborts 7 of its 934,100 faults.

Of release 1.1:

- The ECO stage chooses its cone by random patterns, and only sign-off's
  `equiv` proves the ECO'd netlist.
- Sign-off's worst setup at the top is the new cone, +103.9 ps against 1.0's
  +127.4 ps.
- The reference model wraps the count, and the Gray code's hold is seen only
  through TAP reads from one seed.
- The ECO'd top's coverage and mutants run only in `make signoff`. Its own
  checks leave out the MBIST done-edge, reset and test-mode runs, and its
  floorplan check and scan shift rest on the routed DEF and on 1.0's chain
  report.
- No stuck-at patterns were generated for the ECO'd top.
- The frozen table starts from 1.0's final DEF, since sign-off's timer can't
  read the layout program's database.
- In 1.0 and 1.1 the slice's flow views had no setup arc on `scan_in`, so
  shift setup into the slices' chains was timed only flat.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the unit testbenches (`make
unit-benches`, each run with a time limit), `signoff run --only lock,design,bench`
(with coverage and mutants) on both levels, the slice's flow through
placement with its floorplan and scan check, the equivalence step on the
placed slice, `signoff run --early` on both levels, the scan shift simulation,
the four-state reset run and, in the background, `signoff run --only
lock,design,bench` of the ECO configuration on the patched copy.

`make` (`make all`) builds both levels to placement, and `make cdec_slice-final
cdec_top-final` to GDS, with the spare-cell groups placed in the floorplan.
`make spare-check-cdec_slice spare-check-cdec_top` measures the spares of the
routed levels. `make eco-sources` applies the patches in `eco/` to a copy of
`rtl/` and `tb/`, and the ECO stage (`make cdec_top_eco-layout`) then builds
the change on main's routed top from its spare cells. `make signoff` rebuilds
both levels, checks their GDS and DEF against release 2.0's checksums, starts
the stuck-at runs in the background, runs the sign-off command on the slice,
the top and the ECO'd top, one at a time, and the project's own checks,
among them the timed netlist simulation of the ECO'd top. After `make
signoff`, `make handoff` builds every hand-off view under `build/handoff/`
(GDS, LEF, Liberty of each corner, netlists with and without supply pins, SPEF
of each extraction corner, SDC of each mode and corner, database, DEF and
chain tables), the top's from the ECO's database, and fails when one is missing, and `make handoff-readback` times
the views again and compares them with the sign-off runs. Runs and their
records are in [runs/runs.rst](runs/runs.rst).

## Tools

The project needs the sign-off command `signoff` (the project's sign-off,
which judges what is built), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, Yosys and Python 3, and make, patch, coreutils, awk and
Tcl, which `.ci/run` installs when they are missing. The synthesis, layout,
simulation and equivalence programs and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `eco/` | patches of release 2.1's ECO (release 1.1's are in the RTL since 2.0) |
| `doc/` | specification, interface, integration notes, design review, scan and memory BIST for test engineering |
| `rtl/` | RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `model/` | reference model and the generator of the test cases |
| `tb/` | top-level testbench, unit testbenches, scan shift and reset benches |
| `tests/` | model tests; `tests/cases/` holds generated cases and failing inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, macros, power grid, spare cells, scan and clock-tree hooks |
| `tools/` | synthesis, layout, simulation and equivalence tool files |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | table of runs, run records and layout pictures |
