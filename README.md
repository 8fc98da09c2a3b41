# Lakelet-CDEC

Lakelet-CDEC is a four-slice color-tile decoder for the render-output path of a
desktop GPU. Compressed 8x8 tiles (4x MSAA, RGBA8, at most 2 Kbit) arrive from
the L2 fabric on a 256-bit stream, wait in a 16-tile buffer and are decoded by
four identical slices, each of which streams 256 samples a tile to its own
render-output port. The block is built in ASAP7 for 1.06 GHz at the slow
corner, with full scan, memory BIST on all twelve SRAMs and an IEEE 1149.1 TAP.
It is hardened at two levels: the slice partition `cdec_slice`, placed four
times, and the top level `cdec_top`.

![Routed top level with its four slices](runs/cdec_top_final.png)

## Targets and results

The latest release is 2.1 (commit 5592783): release 2.0 with the version
field of `IDCODE` set to 0x2 in metal alone, on spare cells of 2.0's routed
top. Every figure below comes from its release run, `make signoff` in a fresh
clone with an empty build folder and HOME on 25 December, which passed 38 of
38 steps with SIGNOFF PASS for `cdec_slice`, `cdec_top` and `cdec_top-eco`
([Release 2.1 run](runs/release_2_1.rst)).

| target | specification | measured |
|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +11.1 ps, hold +4.0 ps |
| core clock at SS, top | 943 ps, every mode, both corners | setup +164.9 ps, hold +10.5 ps |
| flat timing, top with its slices | every mode, both corners | setup +45.4 ps, hold +9.3 ps |
| clock insertion and skew, flat | at most 600 ps and 100 ps | 415.0 ps and 53.1 ps (SS) |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8 cycles a tile |
| `IDCODE` | 0x2CDEC001 | 0x2CDEC001 in the bench, the MBIST netlist runs and the timed runs |
| metal-only change | spare cells alone, no cell added, removed, resized or moved | two spare gates, 8 nets routed again on M1 to M5, base layers frozen |
| slice outline | 1.5:1, die 14,450 to 14,760 um2 | 14,643 um2, 53.2% utilization |
| top outline | 2:1, die at most 92,900 um2 | 90,579 um2 |
| channels between slices | at most 12 um | 4.32 um |
| static IR drop | 0.4% slice, 2.0% top | 0.27% and 1.66% |
| power at the workload | none given | slice 30.83 mW, block 182.32 mW |
| scan chains | balanced within 10% | slice 4 x 2,184 flops, top 16 of 2,408 to 2,409 |
| SLVT share | at most 25% of cells | 2.4% of 137,691 cells, flat |
| MBIST | pass on the final netlist, signatures as the model | pass, all 12 signatures as the model's |
| timed netlist runs | TAP, MBIST and scan shift at SS and FF, no timing-check violation | 6 of 6 pass, 0 violations |
| DRC, LVS | clean | both levels clean, 0 router markers |

Figures that depend on the SRAMs rest on their typical-only views with a
10% derate and on 5 mW per macro, so they are estimates. The run record gives
every target with the step that measured it.

## Closed and open

Release 2.1 closed the `IDCODE` version as a metal-only ECO with its own
sign-off configuration, the spare check on the changed top, the timed
simulation of the final netlists, stuck-at patterns for the 2.1 top and the
hand-off views. Nothing stands in `signoff/pending`.

The five open weaknesses that matter most are below. Each run record keeps
the whole list in its section "Known weaknesses".

- The DRC deck runs on the windows that sign-off samples (36 of the slice's
  150, 190 of the top's 946), not on the whole die.
- No transition-fault patterns exist. Only 64 slice stuck-at patterns were
  simulated through the chains, and the top's were not delivered through the
  TAP sequence.
- The timed netlist runs carry no OCV derate or clock uncertainty, time the
  SRAMs from typical Liberty and sweep no `tck`/`clk` phase.
- `test_mode` reaches core registers without a synchronizer, so the tester
  changes it only with `clk` stopped.
- Four registers near the TAP lie beyond the 58 um reach of a full spare
  group (at most 60.16 um), within 24 um of the partial group `spare_g07`.

## Releases

| release | commit | what it is | `IDCODE` | record |
|---|---|---|---|---|
| 1.0 | 2eacb1d | the first signed-off design | 0x1CDEC001 | [Release run](runs/release.rst) |
| 1.1 | 111f73c | 1.0 with an ECO at the top: the error count holds at 255 | 0x1CDEC001 | [Release 1.1 run](runs/release_1_1.rst) |
| 2.0 | 75f0669 | both levels rebuilt with 1.1's change in the RTL and spare cells for metal-only ECOs | 0x1CDEC001 | [Release 2.0 rebuild](runs/release_2_0.rst) |
| 2.1 | 5592783 | 2.0 with the `IDCODE` version 0x2, a metal-only ECO on the top's spares | 0x2CDEC001 | [Release 2.1 run](runs/release_2_1.rst) |

Release 2.1 is rebuilt and signed off from its own commit (5592783) with
`make signoff`, as 1.0, 1.1 and 2.0 are from theirs.

## Main, beyond release 2.1

Main holds release 3.0 in development, a new base to be signed off at
1.06 GHz and, on the same layouts, at a 1.2 GHz (833 ps) speed grade. It has
the `IDCODE` version 0x3 (0x3CDEC001) in the RTL and benches, the grade in the
specification (section "Speed grades"), the grade's locked limits and
configurations (`signoff/*_1200.toml`), and a timing study of release 2.0's
layouts at 833 ps ([Speed grade 1.2 GHz study](runs/speed_grade_1200_study.rst)).
They miss setup only inside the slices at SS (flat -64.6 ps in `capture`,
-29.5 ps in the other modes), in three classes that Vt swap and one gather
change without a new stage are planned to close. Nothing of 3.0 is built or
signed off yet, and `eco/` holds no patch.

## Building and testing

The test command is `make ci`. It runs the model's tests, the unit
testbenches, the lock check of the grade's configurations, `signoff run
--only lock,design,bench` with coverage and mutants on both levels, the
slice's flow through placement with its floorplan and scan check and the
equivalence step, `signoff run --early` on both levels, the scan shift
simulation and the four-state reset run.

`make` builds both levels to placement, and `make signoff` rebuilds them to
GDS, signs off the slice and then the top, and runs the project's own checks
(flat timing and clock, SLVT share, MBIST on the final netlists, scan shift,
the reset run, the spare check, stuck-at patterns and the timed simulation).
`make handoff handoff-readback` then builds and times again every hand-off
view. `make bench-idcode-fail` shows the top bench failing on release 2.0's
RTL, and `make speed-grade-study` times the build folder's layouts at 833 ps
when they are release 2.0's. Runs and records are in
[runs/runs.rst](runs/runs.rst).

## Tools

The project needs the sign-off command `signoff` (the project's sign-off,
which judges what is built), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, Yosys and Python 3, and make, patch, coreutils, awk,
git and Tcl, which `.ci/run` installs when they are missing. The synthesis,
layout, simulation and equivalence programs and the steps each one runs are
listed in [tools/README.rst](tools/README.rst).
