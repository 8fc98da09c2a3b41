Main's layout at 1.06 GHz
=========================

Main was laid out again with four changes from its review: the gather's
wait after an idle start (the idle ROP beat when a part color word meets a
list load), Test-Logic-Reset clearing the MBIST result copy, the crosstalk
repair on the nets into and over the slices, and ``test_mode`` held at 0 in
the mbist and tap modes, with the ``rst_n`` waiver kept to shift. Every run
below is in the development build on 25 December, on 8 threads. The
sign-off runs and the project's own steps read the layouts built from commit
ff5a040 (the slice's the same since 4dba2cc), and 8d6ed1d records their
figures.

Slice
-----

The gather's new register moved the placement enough that the first global
route ended with one gcell edge one track over the adjusted capacity, all
with free tracks, at (60.4, 131.7 um). That is 4 um west and 6 um north of
the color list's north-west corner, where the routes from the north turn to
its pins. The half-free strip west of each SRAM now runs 6 um past the
macro's north-west corner, and the next global route ended without overflow
(worst setup +3.4 ps in the flow, +5.8 ps after routing).

Top
---

With the crosstalk repair on, global route found 4,398 nets into or over the
slices that needed sharper edges and added 5,099 buffers, most of them on
the beat bus in the north band. It ended without overflow, with +99.1 ps of
setup in the flow (+110.7 ps with the repair off on release 2.0).

The ECO stage now runs repair_design on extracted wires every time, because
the hold and timing repair of global route leaves nets that need sharper
edges. The first version also ran timing repair every time. Its sign-off
failed one item::

    fail output_setup/shift/SS: -0.12552 ns (at least 0), scan_lockup_15_57/Q to scan_out[15]

A second version, with timing repair only where slack fails, failed the same
item by the same amount. The wire from chain 15's last lockup latch to its
port on the west edge, 370 um long, carried 25 small buffers (1,078 ps from
latch to port at SS). They came from the clock tree stage, and the crosstalk
buffers added three.
The flow times these wires for hold alone, with 905 ps of slack, while in
shift the latch opens at the falling edge and the port must be valid 4 ns
before the next rising one. The ECO stage now takes the buffers off the 16
scan_out wires (129 cells), lets repair_design buffer them again together
with the other nets (79 buffers in 43 nets), and repairs timing only where
slack fails. scan_out[15] then takes 523 ps from latch to port, and shift
setup passes with +439.9 ps at SS.

=====================================  ========  ========  ========  =======
ECO stage (flow's timer, SS and FF)    setup ps  hold ps   cells     markers
=====================================  ========  ========  ========  =======
before repair                          +107.1    +8.8      n/a       0
repair_design and timing repair        +88.3     +8.8      248       0
repair_design, timing repair if fails  +83.2     +8.8      20        0
repair_design, scan_out wires rebuilt  +85.3     +8.8      118       0
=====================================  ========  ========  ========  =======

Repair_design still reports 11 pins among the slices whose input edge could
exceed 71 ps with switching neighbours, the worst 96 ps on a wire driven from
a slice's ``mbist_fail`` output. The top can't size a slice's driver.

Sign-off
--------

``signoff run signoff/cdec_slice.toml --record`` and then
``signoff run signoff/cdec_top.toml --record`` each ended with SIGNOFF PASS::

    SIGNOFF PASS cdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures moved as below, so both runs wrote them to ``runs/signoff.csv``.

=========================  ===========  ===========  ===========  ===========
figure                     slice 2.0    slice main   top 2.0      top main
=========================  ===========  ===========  ===========  ===========
cells at synthesis         24,637       24,663       8,503        8,608
cell area (um2)            5,615.2      5,607.0      2,581.1      3,053.8
setup slack SS (ps)        +11.1        +8.9         +164.9       +101.3
hold slack FF (ps)         +4.0         +5.1         +10.5        +9.3
power (mW)                 30.83        30.86        182.32       184.54
wire length (um)           295,239      295,492      256,914      267,226
excepted endpoints         8,800        4,412        8,770        4,286
bench cycles               2,149        2,150        2,149        2,150
=========================  ===========  ===========  ===========  ===========

The top's cell area grew 18% with the crosstalk buffers, and its own SLVT
share rose from 0.9% to 12.6% (4.3% of the block, flat). The excepted
endpoints halved because ``test_mode`` is held at 0 in mbist and tap, and the
bench takes one more cycle for the gather's wait after its first list load.
Drop at the top is 1.19% on VDD and 1.77% on VSS (1.66% before), and 0.25% and
0.27% in the slice. The top's worst setup, +101.3 ps, is at ``l2_data[242]``
into the ingress in every at-speed mode. The top's check lines::

    PASS  slack        105 of 105 items passed, 347 s
    PASS  crossings    17 of 17 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 640 s
    PASS  power        4 of 4 items passed, 745 s
    PASS  sdc          48 of 48 items passed, 787 s
    PASS  gatesim      24 of 24 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1187 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 2196 s

The project's own steps
-----------------------

The steps of ``make signoff`` after the two sign-off runs ran on the same
build (``scripts/ci_steps.sh`` with the step names, the stuck-at runs started
on the final netlists).

=========================  ======  ===============================================================
step                       result  figures
=========================  ======  ===============================================================
flat-timing-cdec_slice     pass    worst setup +8.3 ps (SS), hold +6.2 ps (FF)
flat-timing-cdec_top       pass    setup +60.5 ps (capture, SS), hold +9.1 ps (FF), insertion
                                   416.7 ps, skew 52.2 ps (SS)
liberty-vs-flat            FAIL    ``u_slice1/in_data[73]`` setup at SS 5.08 ps more optimistic
                                   than flat (509.0 ps flat, 514.1 ps by the view), bound 5 ps
cdec_slice-clock           pass    250.9 ps, 21.9 ps skew (SS)
cdec_top-clock             pass    412.6 ps, 43.6 ps skew, trunk matched within 8.7 ps (SS)
slvt-share                 pass    slice 2.8%, top 12.6%, flat 4.3% of 142,954 cells
mbist-netlist              pass    12 signatures as the model's, the stuck macro fails
mbist-netlist-wait         pass    done-edge, reset and test-mode runs
scan-shift-cdec_slice      pass    4 chains of 2,184 and 2,185 flops, 0 mismatches
scan-shift-cdec_top        pass    16 chains of 2,408 to 2,410 flops, 0 mismatches
reset-unknowns             pass    20,000 checks, 0 unknown
cdec_slice-check           pass    aspect 1.501, chains as reported
cdec_top-check             pass    aspect 2.001, chains as reported
spare-check-cdec_slice     pass    worst register 38.18 um of 78 um
spare-check-cdec_top       pass    worst register 44.01 um of 58 um, none beyond
atpg-wait                  pass    slice 3,157 patterns, 86.06% and 100.00%; top 11,994, 85.72%
                                   and 100.00%; both read back with 0 mismatches
sdf-sim-wait               FAIL    5 of 6 timed runs clean; MBIST at SS: 2 setup violations at
                                   ``u_ingress.error_count_gray[5]``, 14 ps short
=========================  ======  ===============================================================

Both failures stand as listed misses. The view's optimism sits at a pin with
half a nanosecond of slack, and the bound is held as it is. The two timing
check violations fall 3.36 and 3.84 us into the MBIST run at SS, with L2
idle, and the run still read every signature right. A rerun with a monitor on
the flop's pins showed its data input steady at 0 around the first one and
its shift input falling 7 ps before the clock edge. The shift input comes
from ``u_slice0/scan_out[3]`` through 8 buffers, and in the slice from
the chain's last lockup latch, which opens in the clock's low phase. At speed
that path has half a period and is false by the constraints
(``constraints/cdec_top/ports.sdc``), because ``scan_en`` is 0 and the flop
takes its data input. The kit's cell model checks the shift input whatever
``scan_en`` is, and its notifier then makes the flop unknown (the data input
turns unknown 213 ps after the edge). The run's list of checks to leave out
works per flop, so the miss stands rather than dropping the flop's data
checks too.

At 833 ps, ``signoff run signoff/cdec_slice_1200.toml --only timing`` on the
same slice read -21.0 ps at SS in func, capture and mbist (39 endpoints, TNS
-319 ps), from ``u_decode.u_index_unpack.word_select[42]`` to
``first_word[17]``, against -28.4 ps and 70 endpoints on release 2.0's slice.

Clean run
---------

``make signoff`` ran once in a fresh worktree of commit 8d6ed1d with an empty
build folder and HOME, from 18:25 to 19:28 on 25 December, with 8 threads for
the flow and 8 jobs for the sign-off command. It rebuilt both levels' GDS
equal by SHA-256 to the development build's, and ended::

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    failed steps: liberty-vs-flat sdf-sim-wait
    21 passed, 2 failed

``record`` compared 20 figures of the slice and 21 of the top with
``runs/signoff.csv`` and passed. The two failed steps are the listed misses
above, with the same pin, the same 5.08 ps, and the same two violations at
the same times. The stuck-at runs gave the same pattern counts and
coverage, read back with 0 mismatches.

Known weaknesses
----------------

- No sign-off step models crosstalk. The layout's repair is on, and 11 pins
  keep edges over its 71 ps mark.
- The two listed misses above. The timed runs' checks on a shift input
  can't be left out apart from the flop's data checks.
- The first ECO version's failure shows that the flow can't see the shift
  budget of the scan_out wires. The ECO stage handles those wires by name,
  and a new kind of shift-only path would again be found only at sign-off.
- DRC runs on the sampled windows only (36 of the slice's 150, 190 of the
  top's 946).
- The hand-off views were not built from these layouts.
- Every weakness of release 2.1's record that the changes above do not
  name still holds.
