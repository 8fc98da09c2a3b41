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

**Release 2.0** is the design at commit 75f0669, signed off by the release
run: `make signoff` in a fresh clone of that commit with an empty build folder
and an empty HOME, on 24 December (115 minutes on 8 threads, `runs/release_2_0.rst`). It
rebuilt both levels from RTL to GDS, and ended with SIGNOFF PASS for
`cdec_slice` and `cdec_top`, with the recorded figures met, and every own
check passing:

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    21 passed, 0 failed

`make handoff handoff-readback` in the same checkout then built every view of
2.0 and read each mode back within 1 ps of the sign-off runs. Release 2.0
holds release 1.1's change in the RTL (the error count holds at 255,
`runs/error_count_in_rtl.rst`) and puts spare-cell groups into the base layers
of both levels for metal-only ECOs: 25 groups in each slice and 16 at the top,
of 12 gates and a register each (specification, section Floorplan, "Spare
cells"; their table is in the integration notes). Later commits change
documents, records and the script that compares views between releases.

Closed: the RTL change with its saturation run and exact model compare, the
spare-cell plan, placement, tie-off and own check at both levels, both levels
rebuilt and signed off, every own check on them, stuck-at patterns of both
levels, the hand-off views of 2.0 with their comparison against 1.1's, and
the documents. Nothing is listed in `signoff/pending`. Open items are the
weaknesses listed under "Known misses and weaknesses".

**Release 1.1** is the design at commit 111f73c. It is release 1.0
with one functional ECO at the top: `ERROR_COUNT` holds at 255 instead of
wrapping to 0. The change is a patch in `eco/` and a scripted stage on release
1.0's routed top (`runs/eco.rst`), and the slices are those of release 1.0.
One `make signoff` in a fresh clone with an empty build folder, at that
commit, rebuilt release 1.0 file for file, signed off the slice, the 1.0 top
and the ECO'd top with SIGNOFF PASS, and passed the project's own checks on
both tops (see Release 1.1 below).

**Release 1.0** is the design at commit 2eacb1d. Releases 1.0 and 1.1 are
rebuilt from their own commits (there, `make release-1.0-checksums` checks
1.0's GDS and DEF against `runs/release_1_0.sha256`); main's `make` builds 2.0.

## Targets and results

Every figure is of release 2.0 and comes from its release run (`make signoff`
at commit 75f0669, `runs/release_2_0.rst`) or from `make handoff
handoff-readback` in the same checkout, unless the last column names another.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +11.1 ps, hold +4.0 ps; SIGNOFF PASS | slice sign-off |
| core clock at SS, top | 943 ps, every mode, both corners | setup +164.9 ps, hold +10.5 ps; SIGNOFF PASS | top sign-off |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8 cycles a tile, 8 lanes | top sign-off, bench `+test=workload` |
| error count | holds at 255 until `rst_n` (since 1.1) | 255 from the 255th drop on, 0 after a core reset; the same run fails on a wrapping counter | top sign-off, bench `+test=errors +saturation`; `make bench-saturation-fail` |
| slice size | about 24,000 cells | 24,637 synthesized, 30,188 placed | slice sign-off |
| top own size | about 16,000 cells (plan) | 8,503 synthesized, 16,939 placed | top sign-off |
| spare cells | about 1% of each level's cells, within reach of every register | slice 25 groups of 14 cells (350), worst register 45.8 um from a group (reach 78 um); top 16 groups (224), worst 46.9 um (reach 58 um); every input tied, every output open, none moved since placement | `make spare-check-cdec_slice spare-check-cdec_top` |
| slice outline | 1.5:1, die 14,450 to 14,760 um2 | die 99.144 x 147.69 um (14,643 um2), core 96.984 x 145.53 um | slice sign-off, goals |
| slice utilization | 53% | 53.2% (cells, taps and macros over the core, spares counted) | slice sign-off |
| top outline | 2:1, die at most 92,900 um2 | die 424.656 x 213.30 um (90,579 um2), core 422.496 x 211.14 um | top sign-off, goals |
| top utilization | | 70.1% (slices and register files included) | top sign-off |
| channels between slices | at most 12 um | 4.32 um | floorplan script |
| slice clock tree | at most 270 ps (plan) | 252.0 ps insertion, 18.7 ps skew (slow); 151.1 ps, 14.2 ps (fast) | `make cdec_slice-clock` |
| flat insertion and skew | at most 600 ps, 100 ps | 415.0 ps and 53.1 ps (slow), 248.8 ps and 39.2 ps (fast); trunk 122.2 ps matched within 7.4 ps | `make cdec_top-clock` |
| flat timing | every mode, both corners | slice worst setup +11.6 ps, hold +4.6 ps; top with its slices worst setup +45.4 ps (capture, slow), hold +9.3 ps (fast) | `make flat-timing-cdec_slice flat-timing-cdec_top` |
| Liberty views against flat | at most 5 ps optimistic (own bound) | at most +3.15 ps optimistic at any pin held to the bound; `scan_in` setup listed apart (`runs/liberty_vs_flat.rst`) | `make liberty-vs-flat` |
| static IR drop | 0.4% slice, 2.0% top | slice 0.27%, top 1.66% (worse rail) | slice and top sign-off |
| power at the workload | | slice 30.83 mW, block 182.32 mW | slice and top sign-off |
| scan chains | balanced within 10% | slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%); no spare register on a chain | scan shift runs |
| stuck-at patterns | | slice 86.33% fault, 100.00% test coverage, 3,195 patterns; top 85.97% and 100.00% (7 of 934,100 faults aborted), 12,130 patterns; both read back with 0 mismatches | `make atpg-start atpg-wait` |
| SLVT share | at most 25% of cells | slice 2.6%, top's own cells 0.9%, flat 2.4% of 137,691 cells | `make slvt-share` |
| MBIST | pass, signatures as the model | pass, all 12 signatures equal to the model's on the routed netlists, with the done-edge, reset and test-mode runs; the run with one macro stuck fails it | `make mbist-netlist mbist-netlist-wait` |
| DRC, LVS | clean | both levels pass the deck and LVS; 0 router markers | slice and top sign-off |
| hand-off views | every view, timing as signed off | every view of release 2.0 (22 of the slice, 24 of the top); each mode read back within 0.001 ps of sign-off's worst setup and hold; Liberty and SDC compared with 1.1's in the integration notes | `make handoff handoff-readback` |

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.
## Release 1.1

Commit 111f73c was cloned into a fresh folder with an empty build
folder, and `make signoff` ran there once, end to end, in 179 minutes on
8 threads (`runs/release_1_1.rst`). It rebuilt both levels of release 1.0 from
RTL to GDS and found their GDS and DEF equal by SHA-256 to release 1.0's
build, ran `signoff run` on the slice and on the 1.0 top, and the project's
own checks of release 1.0. Then it ran the ECO stage on the 1.0 top's final
database, `signoff run` on the ECO'd top with its own configuration
(`signoff/cdec_top_eco.toml`: the same locked limits, a `[frozen]` table on
1.0's final DEF and its own targets), and the own checks on the ECO'd top. It
ended with:

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cdec_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    28 passed, 0 failed

`make handoff handoff-readback` in the same checkout then built every view of
release 1.1, the slice's as in release 1.0 and the top's from the ECO's
database, and read them back within 0.001 ps of the sign-off runs in every mode (335 s on
6 jobs).

The change is kept as patches that `make eco-sources` applies to a copy of
`rtl/` and `tb/` under `build/`: `eco/cdec_ingress.patch` adds the hold to the
error counter, and `eco/cdec_top_tb.patch` adds the saturation run to the
testbench's errors run (`+test=errors +saturation`), which drops 766 packets
of all three kinds and reads `ERROR_COUNT` through the TAP around 254, 255 and
256 drops, with L2 held and in traffic (`runs/eco_bench.rst`). The run fails
on release 1.0's RTL (`make eco-bench-fail`), and twelve mutants of the hold
term all fail it (`make eco-bench-mutants`). The errors test's drops case,
which dropped 260 packets and expected the wrap, now expects 255. The ECO
stage takes in the fan-in cone of the one register whose next state changed,
`u_ingress.error_count_gray[7]`, reuses every net of 1.0's database that
carries a gate's function, and adds 10 cells on filler sites with no other
cell moved (`runs/eco.rst`).

Closed: the functional ECO with its patches, tests, scripted stage, own
sign-off and own checks, release 1.0 rebuilt file for file, the hand-off
views of release 1.1, and the documents (specification, interface,
integration notes and test description). Nothing is listed in
`signoff/pending`.

### Release 1.1's targets and results

Every figure is of release 1.1 and comes from its release run (`make signoff`
at commit 111f73c, `runs/release_1_1.rst`), unless the last column
names another. Targets named here are those of that commit; on main,
`make bench-saturation-fail` and `make bench-saturation-mutants` replace
`make eco-bench-fail` and `make eco-bench-mutants`. The top's figures are those of the ECO'd top.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, slice | 943 ps, every mode, both corners | setup +9.3 ps, hold +5.9 ps; SIGNOFF PASS | slice sign-off |
| core clock at SS, top | 943 ps, every mode, both corners | setup +103.9 ps, hold +11.2 ps; SIGNOFF PASS | ECO sign-off |
| block throughput | 1 tile / 8 cycles at 8 lanes | 8 cycles a tile, 8 lanes | ECO sign-off, bench `+test=workload` |
| error count | holds at 255 until `rst_n` (1.1) | 255 from the 255th drop on, 0 after a core reset; the same run fails on 1.0's RTL | ECO sign-off, bench `+test=errors +saturation`; `make eco-bench-fail` |
| slice size | about 24,000 cells | 24,637 synthesized, 29,552 placed | slice sign-off |
| top own size | about 16,000 cells (plan) | 8,637 synthesized, 16,442 placed | ECO sign-off |
| ECO | cells added, removed, resized, moved; nets rerouted | 10, 3, 0, 0; 35 (targets 10, 3, 0, 0; 40) | ECO sign-off, frozen and goals |
| slice outline | 1.5:1, die 14,450 to 14,760 um2 | die 99.144 x 147.69 um (14,643 um2), core 96.984 x 145.53 um | slice sign-off, goals |
| slice utilization | 53% | 53.1% (cells, taps and macros over the core) | slice sign-off |
| top outline | 2:1, die at most 92,900 um2 | die 424.656 x 213.30 um (90,579 um2), core 422.496 x 211.14 um, as 1.0's | ECO sign-off, goals and frozen |
| top utilization | | 70.0% (slices and register files included) | ECO sign-off |
| channels between slices | at most 12 um | 4.32 um | floorplan script |
| slice clock tree | at most 270 ps (plan) | 249.4 ps insertion, 18.7 ps skew (slow) | `make cdec_slice-clock` |
| flat insertion and skew | at most 600 ps, 100 ps | 420.6 ps and 43.1 ps (slow), trunk 109.5 ps matched within 3.6 ps (plan 220 ps, 20 ps) | `make cdec_top-eco-clock` |
| flat timing | every mode, both corners | worst setup +64.4 ps (capture, slow), worst hold +8.6 ps (fast) | `make flat-timing-cdec_top-eco` |
| static IR drop | 0.4% slice, 2.0% top | slice 0.29% VDD, 0.33% VSS; top 1.61% VDD, 1.66% VSS | slice and ECO sign-off |
| power at the workload | | slice 30.79 mW, block 181.94 mW | slice and ECO sign-off |
| scan chains | balanced within 10% | slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%) | scan shift runs |
| SLVT share | at most 25% of cells | slice 0.8%, top's own cells 0.6%, flat 0.8% of 134,650 cells | `make slvt-share-eco` |
| MBIST | pass, signatures as the model | pass, all 12 signatures equal to the model's on the routed netlists of the ECO'd top and the slices; the run with one macro stuck fails it | `make mbist-netlist-eco` |
| DRC, LVS | clean | both levels and the ECO'd top pass the deck and LVS; 0 router markers | slice and ECO sign-off |
| hand-off views | every view, timing as signed off | every view of release 1.1; each mode's SDC read back within 0.001 ps of sign-off's worst setup and hold | `make handoff handoff-readback` (`runs/handoff.rst`) |

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

## Release 1.0

Commit 2eacb1d was cloned into a fresh folder with an empty build folder, and
`make signoff` ran there once, end to end, in 95 minutes on 8 threads. It
rebuilt both levels from RTL to GDS, ran `signoff run` on the slice and then
on the top (without `--record`, so that `record` compared the run with
`runs/signoff.csv`) and then the project's own checks. It ended with:

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    15 passed, 0 failed

No figure moved against the recorded ones, and the GDS and DEF of both levels
are the same files, by SHA-256, as those of the working build and of a second
clean clone (`runs/reproducible_views.rst`). The hand-off views were built by
`make handoff handoff-readback` in the same checkout, where no stage of either
level was rebuilt, so the views are those of the signed-off layouts. An
earlier clean run at commit e19785b had failed only the top's floorplan check,
on a defect of the check that commit 2b50dc1 mended. Both runs are recorded in
`runs/release.rst`.

Later commits add checks and documents, and give the hand-off's Liberty
views a run of their own, which keeps the setup arcs on the `scan_in` pins. No
RTL, constraint, flow setting or sign-off configuration changed, so the
layouts of the release stand. The hand-off views were built again in the
release checkout at commit 9a28e84, where no flow stage was rebuilt, and read
back within 0.001 ps of sign-off in every mode (`runs/handoff.rst`).

Closed: the slice outline at 53%, both levels re-closed on it, the top's
outline following the slices, reproducible views, every hand-off view with
its read-back, the test engineering description and the integration notes
with the routed figures. Nothing is listed in `signoff/pending`. RTL freeze
is at commit 3e2b435, and the benches cover all lines and branches of both
levels.

## Known misses and weaknesses

Of release 2.0:

- The spare registers' clocks are tied low, so a fix that uses one moves its
  clock pin onto a leaf net in metal, one load more on a leaf of about 20; the
  tree's skew after such a change is left to that ECO's sign-off.
- The spares' reach is a Manhattan distance from a register's centre to a
  group's centre, from the slack at SS of the routed levels; it is not a
  routed wire. The top's placement moves registers that lie beyond it out of
  the channels before legalization (two in the release build), so the
  channels hold buffers and gates but no spare group.
- The Liberty comparison leaves setup on `scan_in` out of its bound: the top's
  `scan_in` port budgets count from the mean clock arrival at the block's
  registers, which differs between the two readings, so sign-off's top run
  with the slice views reads those paths about 29 ps more optimistically than
  flat timing (they have more than 5.2 ns of slack, `runs/liberty_vs_flat.rst`).
  On the first top of the rebuild, a long top wire on a slice's `mbist_fail`
  output read 5.57 ps optimistic by the views; the re-placed top passes.
- The comparison of 2.0's views with 1.1's (integration notes) sums each
  Liberty table by its mean, so it is a guide, not a point-by-point
  difference, and the large moves on the top's `scan_in` arcs were not traced.
- The strips kept for the register files' hold buffers are given a density of
  half, but the detailed placer takes any blockage that is not soft as a full
  one, so they end free of cells.
- The top's stuck-at run aborts 7 of its 934,100 collapsed faults, and its
  12,130 patterns were not delivered through the TAP sequence.

Of release 1.1:

- The ECO stage chooses the registers to take in by random patterns
  (16,384 of them) where synthesis rebuilt a cone, and it reuses four nets
  matched by function on those patterns. A second set of patterns checks the
  planned cone before it is applied, and the ECO'd netlist is proved equal to
  the patched RTL's synthesis only by sign-off's `equiv`.
- Sign-off's worst setup at the top is now the new cone of
  `error_count_gray[7]`, +103.9 ps against 1.0's +127.4 ps, since the ten new
  gates are deeper than the three they replace.
- The reference model still wraps the count, as release 1.0 does. The patched
  testbench expects the held count from its own count of framing errors and
  compares the model's count with it modulo 256.
- The Gray code's one bit a step and its standing still at 255 are seen only
  through the TAP reads in traffic, since the testbench does not look inside
  the design. The saturation streams come from the bench's one fixed seed.
- The ECO'd top's coverage and mutants run in `make signoff` only, and not
  in CI. None of the 50 mutants that sign-off draws falls in the hold term, so
  `make eco-bench-mutants` runs twelve of its own.
- The own checks on the ECO'd top run MBIST with its signatures but not the
  done-edge, reset and test-mode runs of `make mbist-netlist-wait`. The
  floorplan check reads the routed DEF, where its utilization band, a target
  of the placed design, counts without fill. The scan shift traces the ECO's
  chains against 1.0's chain report, which the ECO must leave as it was.
- The stuck-at patterns were generated for release 1.0's netlists and were
  not generated again for the ECO'd top.
- Sign-off's timer can't read the layout program's databases, so the frozen
  table starts from 1.0's final DEF, the file that 1.0's sign-off judged.

Of release 1.0, and still of 1.1 and 2.0 unless said:

- Three mutants survive that no port can show: the header base register
  loaded while idle (`cdec_header_decode.sv`), a bit of the MBIST drain counter
  changed outside its drain state (`cdec_mbist_controller.sv`) and the decode
  counter running while idle (`cdec_decode_sequencer.sv`, whose only effect is
  on an index-map SRAM address while its write enable is low). Both levels
  still meet the mutant bars.
- `GATHER_LANES` = 4 is not simulated at the top, because the bench may not
  override parameters and `cdec_top` has none for the slices; the gather unit
  testbench runs it in `make unit-benches`.
- The scan shift simulation runs without delays, so it shows order, polarity
  and connectivity but not shift timing, which the shift mode's timing covers.
  Stuck-at patterns (`make atpg-cdec_slice atpg-cdec_top`, `runs/atpg.rst`)
  reach 86.35% fault and 100.00% test coverage at the slice and 85.99% and
  99.999% at the top (11 faults aborted), on release 1.0's netlists, and
  86.33% and 100.00% at the slice and 85.97% and 100.00% at the top (7
  aborted) on 2.0's. Only 64 slice patterns were simulated through the
  chains, no transition faults were run, and the top's patterns are 3.7 times
  the slice's.
- Reading `ERROR_COUNT` while the count changes is tested with each bit's
  crossing delay drawn within the one-period bound only in the TAP unit
  testbench. Release 1.1's saturation run reads it in traffic at the top, on
  the RTL with zero-delay synchronizers, and no run does so on a netlist.
- The MBIST netlist runs (`make mbist-netlist mbist-netlist-wait`) use one
  phase of `tck` against `clk`, a core reset at one point of the run, and
  `test_mode` set before the start. The sweep of 40 phases was an RTL
  simulation made once, whose testbench is not kept.
- The drop analysis draws a hardened block's current at the middle of each
  of its supply pins, so the top's M6 pair is set across the slices' middle
  line. Each register file counts with 5 mW on top of its Liberty power, so the
  drop is pessimistic there.
- The deck runs on the windows that sign-off samples (36 of the slice's 150
  and 190 of the top's 946), not on the whole die.
- The hand-off read-back compares only the worst setup at SS and the worst
  hold at FF of each mode. No chip flow has read the views. In 1.0 and 1.1
  the slice's flow views, which the top's layout and sign-off read, had no
  setup arc on `scan_in`, so shift setup into the slices' chains was timed
  only flat; from 2.0 they have it.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the unit testbenches (`make
unit-benches`, each run with a time limit), `signoff run --only lock,design,bench`
(with coverage and mutants) on both levels, the slice's flow through
placement with its floorplan and scan check, the equivalence step on the
placed slice, `signoff run --early` on both levels, the scan shift simulation
and the four-state reset run. `make all` builds both levels to placement, `make cdec_slice-final cdec_top-final`
to GDS, with the spare-cell groups placed in the floorplan, and
`make spare-check-cdec_slice spare-check-cdec_top` measures the spares of the
routed levels. `make eco-sources` applies the patches in `eco/` (none at
present) to a copy of `rtl/` and `tb/`, and the ECO stage
(`make cdec_top_eco-layout`) then works on main's routed top. `make signoff`
rebuilds both levels, starts the stuck-at runs of both in the background, runs
the sign-off command on the slice and then the top, one at a time, and the
project's own checks. After `make signoff`, `make handoff`
builds every hand-off view under `build/handoff/` (GDS, LEF,
Liberty of each corner, netlists with and without supply pins, SPEF of each
extraction corner, SDC of each mode and corner, database, DEF and chain
tables) and fails when one is missing,
and `make handoff-readback` times the views again and compares them with the
sign-off runs. Runs and their records are in
[runs/runs.rst](runs/runs.rst).

The project needs the sign-off command `signoff` (the project's sign-off, which
judges what is built), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, Yosys and Python 3. The synthesis, layout, simulation and
equivalence programs and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `eco/` | patches of the next ECO (release 1.1's are in the RTL since 2.0) |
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
