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

Main holds release 3.0 in development, a new base. Its layouts of both levels
are signed off at 1.06 GHz, the base grade. Every figure below comes from
main's layouts built from commit 4e185ca on 25 December with `make
cdec_top-final`, `signoff run --record` of the slice and then the top, each
with SIGNOFF PASS, and the project's own steps of `make signoff` on the same
build, all of which passed ([Main's layout with the list load's fixed ready
cycle](runs/main_3_0_list_load.rst)). A clean `make signoff` of commit
7f042f7 in a fresh worktree rebuilt the same GDS, signed off both levels
against the recorded figures and passed all 23 of its steps.

| target | specification | measured |
|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +4.8 ps, hold +6.1 ps |
| core clock at SS, top | 943 ps, every mode, both corners | setup +101.5 ps, hold +11.1 ps |
| flat timing, top with its slices | every mode, both corners | setup +29.9 ps, hold +9.9 ps |
| clock insertion and skew, flat | at most 600 ps and 100 ps | 435.3 ps and 55.6 ps (SS) |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8 cycles a tile, no idle ROP beat between tiles at full rate, also after a one-cycle gap in the input |
| `IDCODE` | 0x3CDEC001 | 0x3CDEC001 in the bench, the MBIST netlist runs and the timed runs |
| crosstalk | no limit given | layout repair on: 4,733 nets into and over the slices and 5,597 buffers at global route, 73 more nets at the ECO stage; 36 pins left (below) |
| slice outline | 1.5:1, die 14,450 to 14,760 um2 | 14,643 um2, 53.1% utilization |
| top outline | 2:1, die at most 92,900 um2 | 90,579 um2, 70.5% utilization |
| channels between slices | at most 12 um | 4.32 um |
| static IR drop | 0.4% slice, 2.0% top | 0.27% and 1.66% |
| power at the workload | none given | slice 30.80 mW, block 183.73 mW |
| scan chains | balanced within 10% | slice 4 of 2,184 to 2,185 flops, top 16 of 2,408 to 2,410 |
| SLVT share | at most 25% of cells | 2.3% of 140,554 cells, flat (top's own 10.5%) |
| MBIST | pass on the final netlist, signatures as the model | pass, all 12 signatures as the model's |
| timed netlist runs | TAP, MBIST and scan shift at SS and FF, no timing-check violation | 6 of 6 pass |
| slice views against flat timing | project's bound 5 ps | at most 2.99 ps more optimistic (setup at SS, hold at FF) |
| DRC, LVS | clean | both levels clean, 0 router markers |

Figures that depend on the SRAMs rest on their typical-only views with a
10% derate and on 5 mW per macro, so they are estimates. No sign-off step
models crosstalk. The run record gives every target with the step that
measured it. Release 2.1's figures are in its
[release run](runs/release_2_1.rst).

## Closed and open

Main's layout closes four faults of the 2.x design: idle ROP beats when a
tile's part color word delays the list load of the slice's tile before it,
after a start from idle or a one-cycle gap in the input; `MBIST_RESULT` after
a TAP reset by `tms` alone; the crosstalk repair, which was off on the nets
into and over the slices; and the waiver of `rst_n` crossings, which now
covers shift alone, with `test_mode` held at 0 in the mbist and tap modes.
Every one of the project's own steps passes on main's layout, and nothing
stands in `signoff/pending`.

The seven open weaknesses that matter most are below. Each run record keeps
the whole list in its section "Known weaknesses".

- No sign-off step analyses crosstalk. The layout's crosstalk repair is on,
  36 pins on wires driven from the slices' outputs (the worst on a bit of
  `mbist_signature`) keep input edges of up to 124 ps, above the 71 ps at
  which it sharpens them, because the top can't change a slice's driver.
- The timed netlist runs check a flop's shift input at speed, where the
  constraints make that path false, and can leave checks out only per flop.
  Main's layout passes, but the one before failed two such checks at
  `u_ingress.error_count_gray[5]`, so a later layout can trip them again.
- The DRC deck runs on the windows that sign-off samples (36 of the slice's
  150, 190 of the top's 946), not on the whole die.
- No transition-fault patterns exist. Only 64 slice stuck-at patterns were
  simulated through the chains, and the top's were not delivered through the
  TAP sequence.
- The timed netlist runs carry no OCV derate or clock uncertainty, time the
  SRAMs from typical Liberty and sweep no `tck`/`clk` phase.
- `test_mode` reaches core registers without a synchronizer, so the tester
  changes it only with `clk` stopped.
- The 1.2 GHz grade is not signed off. Main's slice misses 833 ps by
  47.3 ps at SS (216 endpoints, the worst in decode's color rebuild).

## Releases

| release | commit | what it is | `IDCODE` | record |
|---|---|---|---|---|
| 1.0 | 2eacb1d | the first signed-off design | 0x1CDEC001 | [Release run](runs/release.rst) |
| 1.1 | 111f73c | 1.0 with an ECO at the top: the error count holds at 255 | 0x1CDEC001 | [Release 1.1 run](runs/release_1_1.rst) |
| 2.0 | 75f0669 | both levels rebuilt with 1.1's change in the RTL and spare cells for metal-only ECOs | 0x1CDEC001 | [Release 2.0 rebuild](runs/release_2_0.rst) |
| 2.1 | 5592783 | 2.0 with the `IDCODE` version 0x2, a metal-only ECO on the top's spares | 0x2CDEC001 | [Release 2.1 run](runs/release_2_1.rst) |

Release 2.1 is rebuilt and signed off from its own commit (5592783) with
`make signoff`, as 1.0, 1.1 and 2.0 are from theirs.

Main is release 3.0 in development and reads 0x3CDEC001.

## Release 3.0 on main

Release 3.0 is to be signed off at 1.06 GHz and, on the same layouts, at a
1.2 GHz (833 ps) speed grade. Main has the `IDCODE` version 0x3 in the RTL
and benches, the grade in the specification (section "Speed grades"), the
grade's locked limits and configurations (`signoff/*_1200.toml`), and a
timing study of release 2.0's layouts at 833 ps
([Speed grade 1.2 GHz study](runs/speed_grade_1200_study.rst)). Those
layouts miss setup only inside the slices at SS (flat -64.6 ps in `capture`,
-29.5 ps in the other modes), in three classes that Vt swap and one gather
change without a new stage are planned to close. Main's own layouts are
built for 943 ps and signed off at the base grade only. The grade's timing
of main's slice (`signoff run signoff/cdec_slice_1200.toml --only timing`)
reads -47.3 ps at SS in `func`, `capture` and `mbist`, on 216 endpoints
(-21.0 ps and 39 on main's layout before the list load's mend, -28.4 ps and
70 on release 2.0's), and `eco/` holds no patch.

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
RTL, `make bench-review-fail` shows its `back_to_back`, `input_gap` and
`tms_power_up` tests failing on the RTL of commit 975b65d and `input_gap`
alone failing on that of 4ade219, and `make speed-grade-study`
times the build folder's layouts at 833 ps when they are release 2.0's. The
hand-off views were not built from main's layouts. Runs and records are in
[runs/runs.rst](runs/runs.rst).

## Tools

The project needs the sign-off command `signoff` (the project's sign-off,
which judges what is built), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, Yosys and Python 3, and make, patch, coreutils, awk,
git and Tcl, which `.ci/run` installs when they are missing. The synthesis,
layout, simulation and equivalence programs and the steps each one runs are
listed in [tools/README.rst](tools/README.rst).
