Release 2.1 run
===============

Release 2.1 is the design at commit 5592783. It is release 2.0 with one
change, made in metal alone on spare cells of 2.0's routed top: the version
field of ``IDCODE`` (bits 31:28) reads 0x2, so the block reads 0x2CDEC001
(*Lakelet-CDEC interface*, section "TAP"). The change is a patch in ``eco/``
and a scripted stage on release 2.0's routed top (run record *Release 2.1 ECO
of the top: the IDCODE version on spare cells*), and the slices are those of
release 2.0.

Commit 5592783 was cloned into a fresh folder with an empty build folder, and
``make signoff`` ran there once with an empty HOME, from 03:37 to 06:24 on 25
December 2026 (10,054 s), with 8 threads for the flow and 8 jobs for the
sign-off command. Nothing else ran on the machine. Every step passed:

===========================  ========  =============================================================
step                         seconds   result
===========================  ========  =============================================================
cdec_slice-final             237       slice from RTL to GDS
cdec_top-final               383       slice views, release 2.0 top from RTL to GDS
release-2.0-checksums        2         GDS and DEF of both levels equal by SHA-256 to
                                       ``runs/release_2_0.sha256``
atpg-start                   1         stuck-at runs of both levels in the background
signoff-cdec_slice           1,770     SIGNOFF PASS, 29 checks
signoff-cdec_top             2,670     SIGNOFF PASS, 30 checks (release 2.0 top)
flat-timing-cdec_slice       10        pass, worst setup +11.6 ps, hold +4.6 ps
flat-timing-cdec_top         76        pass (release 2.0 top)
liberty-vs-flat              94        pass, at most +3.15 ps optimistic
cdec_slice-clock             179       pass, 252.0 ps, 18.7 ps skew (SS)
cdec_top-clock               414       pass (release 2.0 top)
slvt-share                   1         pass, slice 2.6%, top 0.9%, flat 2.4%
mbist-netlist                12        pass, 12 signatures as the model's
mbist-netlist-wait           18        pass, done-edge, reset and test-mode runs
scan-shift-cdec_slice        9         pass, 4 chains of 2,184
scan-shift-cdec_top          15        pass, 16 chains of 2,408 to 2,409
reset-unknowns               1         pass, 20,000 checks, 0 unknown
cdec_slice-check             6         pass
cdec_top-check               10        pass
spare-check-cdec_slice       51        pass, worst register 45.79 um of 78 um
spare-check-cdec_top         28        pass, worst register 46.87 um of 58 um (release 2.0 top)
atpg-wait                    0         pass; slice 3,195 patterns, 86.33% and 100.00%; top
                                       12,130, 85.97% and 100.00%; both read back with 0
                                       mismatches
cdec_top_eco-layout          91        ECO stage: 2 spare cells of ``spare_g07`` used, no cell
                                       added, removed, resized or moved, 8 nets rerouted, 0 router
                                       markers
atpg-eco-start               1         2.1 top's stuck-at run in the background
signoff-cdec_top-eco         3,074     SIGNOFF PASS, 31 checks, frozen, equiv, goals, levels
                                       and record included
sdf-sim-eco-start            1         timed runs of the 2.1 top in the background
flat-timing-cdec_top-eco     91        pass, worst setup +45.4 ps (capture, SS), worst hold
                                       +9.3 ps (FF)
cdec_top-eco-clock           381       insertion 415.0 ps, skew 53.1 ps, trunk 122.2 ps matched
                                       within 7.4 ps (slow); 248.8 ps, 39.2 ps (fast)
slvt-share-eco               1         top's own 155 of 16,939 cells (0.9%), flat 3,283 of
                                       137,691 (2.4%)
liberty-vs-flat-eco          99        pass, at most +3.15 ps optimistic at a pin held to the
                                       bound (``u_slice2/in_data[254]``, setup at SS)
mbist-netlist-eco            13        12 signatures equal to the model's, the stuck macro
                                       fails
mbist-netlist-wait-eco       18        done-edge, reset and test-mode runs pass
scan-shift-cdec_top-eco      16        16 chains of 2,408 and 2,409 flops, 377 lockup latches,
                                       2,473-bit streams with 0 mismatches
reset-unknowns-eco           1         20,000 checks, 0 unknown, on the patched RTL
cdec_top-eco-check           14        aspect 2.001, utilization 70.1%, chains as reported
spare-check-cdec_top-eco     23        pass; ``spare_g07`` partial (and2_0, ao22_0 used), 15
                                       groups full; worst register 60.16 um from a full group,
                                       4 beyond the 58 um reach
sdf-sim-eco-wait             242       6 of 6 timed runs pass with 0 timing-check violations
atpg-eco-wait                0         12,130 patterns, 85.97% and 100.00%, read back with 0
                                       mismatches
===========================  ========  =============================================================

The run ended with::

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cdec_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    38 passed, 0 failed

The ECO'd top's sign-off passed ``record`` on 21 figures of
``runs/signoff.csv``, ``frozen`` on 16 items with 0 changes each (base
layers, placement, clock tree, ports, pins, pin order, outline, and V5, M6,
V6, M7, V7, M8, V8, M9, V9), and ``goals`` on 7 items: cells added 0,
removed 0, resized 0 and moved 0 (at most 0 each), nets rerouted 8 (at most
8), the die (90,579 um2, at most 92,900) and the tile rate. Its figures:
setup +164.877 ps at SS, hold +10.458 ps at FF, drop 1.36% VDD and 1.66%
VSS, 182.32 mW at the workload, wire length 257,005 um, mutants 28 of 30
(93.3%) and 20 of 20 control mutants.

The check lines of the ECO'd top's sign-off report, as the run printed
them (the seconds count from the run's start)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  frozen       16 of 16 items passed, 133 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  placement    4 of 4 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  crossings    17 of 17 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 575 s
    PASS  macros       11 of 11 items passed, 608 s
    PASS  electrical   31 of 31 items passed, 611 s
    PASS  slack        105 of 105 items passed, 615 s
    PASS  corners      20 of 20 items passed, 615 s
    PASS  bench        16 of 16 items passed, 762 s
    PASS  coverage     3 of 3 items passed, 827 s
    PASS  power        4 of 4 items passed, 838 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  lvs          7 of 7 items passed, 1046 s
    PASS  exceptions   3 of 3 items passed, 1065 s
    PASS  clocks       40 of 40 items passed, 1065 s
    PASS  constrained  40 of 40 items passed, 1066 s
    PASS  sdc          48 of 48 items passed, 1071 s
    PASS  gatesim      24 of 24 items passed, 1165 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 2172 s
    PASS  drc          3 of 3 items passed, 3057 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

The seconds of a background step count only its wait. The top's stuck-at
run of 2.1 took 2,965 s beside the ECO's sign-off run, and the timed runs
took 37 to 38 s for the TAP, 25 to 26 s for MBIST and 833 s (SS) and 803 s
(FF) for the scan shift, the two corners side by side. Each TAP run read
``IDCODE`` 0x2CDEC001. The 2.1 top's pattern file is byte for byte the 2.0
top's.

Against the development build
-----------------------------

The ECO stage's DEF, GDS and netlist in this run are the same files, by
SHA-256, as the development build's (``7_eco.def`` 8cb4d9f181c6aab8,
``7_eco.gds`` fc3ed8acc6931109, ``7_eco.v`` 45351143821cef2e, first 16
digits), so the figures of the run records *Release 2.1 ECO of the top: the
IDCODE version on spare cells* and *Own checks on the release 2.1 top* hold
for the released layout. The sign-off figures above equal those recorded
there from the development build's ECO sign-off run (setup +164.877 ps, hold
+10.458 ps, 182.32 mW, drop 1.66%).

Hand-off
--------

``make -j 4 handoff handoff-readback`` then ran in the same checkout, also
with an empty HOME, in 505 s. It built every view (22 of the slice, 24 of
the top, the top's from the ECO's database and sign-off run) and read each
mode back within 0.001 ps of the sign-off runs' worst setup at SS and worst
hold at FF: slice +11.125 ps and +4.221 ps (func), +808.991 ps and +4.012 ps
(shift); top +164.877 ps and +10.681 ps (func), +499.355 ps and +10.458 ps
(shift), and ``capture``, ``mbist`` and ``tap`` as ``func``. Of the 46
views, 33 are the same files by SHA-256 as those of the development build's
hand-off, which the integration notes compare with release 2.0's views. The
other 13 differ only in the SPEF's date line (the six SPEF files) and in
the order of the SRAM derate commands in seven of the slice's SDC files,
which hold the same lines when sorted (compared with ``cmp`` and ``diff`` on
the two folders).

The earlier release run
-----------------------

A clean ``make signoff`` of commit 7f7f8d5 (00:37 on 25 December) was
stopped with the session during the ECO's sign-off, after 24 passing steps
and 29 passing ECO sign-off checks. The commits between 7f7f8d5 and 5592783
change only the README and run records.

What release 2.1 closed
-----------------------

Closed: the ``IDCODE`` version in the RTL and bench patches, with the
patched bench seen failing on 2.0's RTL (``make bench-idcode-fail``); the
metal-only ECO stage on 2.0's spare cells with its own sign-off
configuration; the spare check on the ECO'd top; the timed netlist
simulation at SS and FF with its failing cases; every own check on the 2.1
top with 2.0's slices; stuck-at patterns generated again for the 2.1 top;
release 2.0's layouts rebuilt equal to its checksums; the hand-off views of
release 2.1; and the documents. Nothing was listed in ``signoff/pending``.

Known weaknesses
----------------

These are the weaknesses of release 2.1. Those that it shares with
releases 1.0, 1.1 and 2.0 are in the run record *Release 2.0 rebuild*,
section "Known weaknesses".

- The used group ``spare_g07`` is partial, and four registers near the TAP
  (one at the top, one in ``u_tap``, two in ``u_tap_results``) are beyond
  the 58 um reach of every full group, at most 60.16 um, each within 24 um of
  ``spare_g07``'s free cells.
- The 2.1 top's stuck-at set is 2.0's, since the two new gates feed TAP
  flops that are not on the chains. Their 12 new faults are unobservable or
  redundant.
- The timed runs carry no OCV derate or clock uncertainty, time the SRAMs
  from typical Liberty, read ``ERROR_COUNT`` only as zero and sweep no phase
  of ``tck`` against ``clk``. The simulator counts 203,651 of the flops'
  negative-limit offsets at SS looser than the check's own limit, by an
  amount not measured (run record *Timed simulation of the final
  netlists*, section "Not checked").
- ``test_mode`` reaches core registers without a synchronizer, so the tester
  changes it only with ``clk`` stopped (specification, section "Test
  modes").
- Three failing cases of the ECO's own checks name nets of this ECO, so
  they must be written again for the next one.
- The Liberty comparison of the ECO'd top links its sign-off run under the
  top's name, since the comparison reads only that name.
- Releases 1.0, 1.1 and 2.0 read the same ``IDCODE`` (0x1CDEC001), so for
  their dies a tester takes the release from the lot records.
