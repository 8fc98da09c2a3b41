Release 1.1 run
===============

Release 1.1 is the design at commit 111f73c. It is release 1.0 with one
functional ECO at the top: ``ERROR_COUNT`` holds at 255 instead of wrapping to
0. The change is a patch in ``eco/`` and a scripted stage on release 1.0's
routed top (run record *Release 1.1 ECO of the top*), and the slices are those
of release 1.0. It reads ``IDCODE`` 0x1CDEC001, as release 1.0 does.

Commit 111f73c was cloned into a fresh folder with an empty build folder, and
``make signoff`` ran there once, from 04:52 to 07:51 on 24 December 2026
(10,731 s), with 8 threads for the flow and 8 jobs for the sign-off command.
A CI run in another clean clone shared the machine for its first 23 minutes,
and a hand-off build of release 1.0's top views for about 15 minutes later.
Every step passed.

===========================  ========  =======================================================
step                         seconds   result
===========================  ========  =======================================================
cdec_slice-final             252       slice to GDS
cdec_top-final               314       release 1.0 top to GDS
release-1.0-checksums        2         GDS and DEF of both levels equal to release 1.0's
                                       build by SHA-256
signoff-cdec_slice           1,925     SIGNOFF PASS, 29 checks, goals and record included
signoff-cdec_top             3,179     SIGNOFF PASS, 30 checks (release 1.0 top)
flat-timing-cdec_slice       18        pass
flat-timing-cdec_top         114       pass (release 1.0 top)
liberty-vs-flat              93        pass
cdec_slice-clock             142       pass
cdec_top-clock               354       pass (release 1.0 top)
slvt-share                   1         pass
mbist-netlist                12        pass
mbist-netlist-wait           16        pass
scan-shift-cdec_slice        9         pass
scan-shift-cdec_top          15        pass (release 1.0 top)
reset-unknowns               1         pass
atpg-cdec_slice              482       pass
cdec_slice-check             5         pass
cdec_top-check               5         pass
cdec_top_eco-layout          64        ECO stage: 10 cells added, 3 removed, 0 router markers
signoff-cdec_top-eco         3,214     SIGNOFF PASS, 31 checks, frozen, equiv, goals, levels
                                       and record included
flat-timing-cdec_top-eco     103       pass, worst setup +64.4 ps (capture, SS), worst hold
                                       +8.6 ps (FF)
cdec_top-eco-clock           367       insertion 420.6 ps, skew 43.1 ps, trunk 109.5 ps
                                       matched within 3.6 ps (slow)
slvt-share-eco               1         top's own 0.6%, flat 0.8% of 134,650 cells
mbist-netlist-eco            12        12 signatures equal to the model's, the stuck macro
                                       fails
scan-shift-cdec_top-eco      17        16 chains of 2,408 and 2,409 flops shift as described
reset-unknowns-eco           1         20,000 checks, 0 unknown, on the patched RTL
cdec_top-eco-check           12        pass on the routed DEF
===========================  ========  =======================================================

The run ended with::

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cdec_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    28 passed, 0 failed

The ECO'd top's sign-off passed ``record`` on 21 figures of
``runs/signoff.csv`` and ``goals`` on 7 items: cells added 10 (at most 10),
removed 3 (at most 3), resized 0, moved 0, nets rerouted 35 (at most 40), the
die and the tile rate. Its figures: setup +103.9 ps at SS, hold +11.2 ps at
FF, drop 1.61% VDD and 1.66% VSS, 181.94 mW at the workload, mutants 28 of 30
(93.3%) and 100% of the control mutants. The ECO's GDS and DEF are the same
files, by SHA-256, as those of ECO run 2 in the working build.

``make -j 6 handoff handoff-readback`` then ran in the same checkout in 335 s
and read every mode of both levels back within 0.001 ps of the sign-off
runs, the top's against the ECO'd top's run (``runs/handoff.rst``). The
slice's views are built as in release 1.0 and the top's from the ECO's
database.

CI (``.ci/run``) ran in a clean clone with an empty ``HOME`` at the same
commit: 11 passed, 0 failed, 1,359 s, with ``bench-top-eco`` (lock, design
and bench of the ECO'd top) in 79 s.

The change
----------

The change is kept as patches that ``make eco-sources`` applies to a copy of
``rtl/`` and ``tb/`` under ``build/``: ``eco/cdec_ingress.patch`` adds the
hold to the error counter, and ``eco/cdec_top_tb.patch`` adds the saturation
run to the testbench's errors run (``+test=errors +saturation``), which drops
766 packets of all three kinds and reads ``ERROR_COUNT`` through the TAP
around 254, 255 and 256 drops, with L2 held and in traffic (run record
*Release 1.1 testbench: the error count's hold at 255*). The run fails on
release 1.0's RTL (``make eco-bench-fail``), and twelve mutants of the hold
term all fail it (``make eco-bench-mutants``). The errors test's drops case,
which dropped 260 packets and expected the wrap, now expects 255. The ECO
stage takes in the fan-in cone of the one register whose next state changed,
``u_ingress.error_count_gray[7]``, reuses every net of 1.0's database that
carries a gate's function, and adds 10 cells on filler sites with no other
cell moved (run record *Release 1.1 ECO of the top*).

Targets and results
-------------------

Every figure is of release 1.1 and comes from its release run (``make
signoff`` at commit 111f73c, above), unless the last column names another.
Targets named here are those of that commit; on main, ``make
bench-saturation-fail`` and ``make bench-saturation-mutants`` replace ``make
eco-bench-fail`` and ``make eco-bench-mutants``. The top's figures are those
of the ECO'd top.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - target
     - specification
     - measured
     - from
   * - core clock at SS, slice
     - 943 ps, every mode, both corners
     - setup +9.3 ps, hold +5.9 ps; SIGNOFF PASS
     - slice sign-off
   * - core clock at SS, top
     - 943 ps, every mode, both corners
     - setup +103.9 ps, hold +11.2 ps; SIGNOFF PASS
     - ECO sign-off
   * - block throughput
     - 1 tile / 8 cycles at 8 lanes
     - 8 cycles a tile, 8 lanes
     - ECO sign-off, bench ``+test=workload``
   * - error count
     - holds at 255 until ``rst_n`` (1.1)
     - 255 from the 255th drop on, 0 after a core reset; the same run fails on
       1.0's RTL
     - ECO sign-off, bench ``+test=errors +saturation``; ``make
       eco-bench-fail``
   * - slice size
     - about 24,000 cells
     - 24,637 synthesized, 29,552 placed
     - slice sign-off
   * - top own size
     - about 16,000 cells (plan)
     - 8,637 synthesized, 16,442 placed
     - ECO sign-off
   * - ECO
     - cells added, removed, resized, moved; nets rerouted
     - 10, 3, 0, 0; 35 (targets 10, 3, 0, 0; 40)
     - ECO sign-off, frozen and goals
   * - slice outline
     - 1.5:1, die 14,450 to 14,760 um2
     - die 99.144 x 147.69 um (14,643 um2), core 96.984 x 145.53 um
     - slice sign-off, goals
   * - slice utilization
     - 53%
     - 53.1% (cells, taps and macros over the core)
     - slice sign-off
   * - top outline
     - 2:1, die at most 92,900 um2
     - die 424.656 x 213.30 um (90,579 um2), core 422.496 x 211.14 um, as 1.0's
     - ECO sign-off, goals and frozen
   * - top utilization
     -
     - 70.0% (slices and register files included)
     - ECO sign-off
   * - channels between slices
     - at most 12 um
     - 4.32 um
     - floorplan script
   * - slice clock tree
     - at most 270 ps (plan)
     - 249.4 ps insertion, 18.7 ps skew (slow)
     - ``make cdec_slice-clock``
   * - flat insertion and skew
     - at most 600 ps, 100 ps
     - 420.6 ps and 43.1 ps (slow), trunk 109.5 ps matched within 3.6 ps (plan
       220 ps, 20 ps)
     - ``make cdec_top-eco-clock``
   * - flat timing
     - every mode, both corners
     - worst setup +64.4 ps (capture, slow), worst hold +8.6 ps (fast)
     - ``make flat-timing-cdec_top-eco``
   * - static IR drop
     - 0.4% slice, 2.0% top
     - slice 0.29% VDD, 0.33% VSS; top 1.61% VDD, 1.66% VSS
     - slice and ECO sign-off
   * - power at the workload
     -
     - slice 30.79 mW, block 181.94 mW
     - slice and ECO sign-off
   * - scan chains
     - balanced within 10%
     - slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%)
     - scan shift runs
   * - SLVT share
     - at most 25% of cells
     - slice 0.8%, top's own cells 0.6%, flat 0.8% of 134,650 cells
     - ``make slvt-share-eco``
   * - MBIST
     - pass, signatures as the model
     - pass, all 12 signatures equal to the model's on the routed netlists of
       the ECO'd top and the slices; the run with one macro stuck fails it
     - ``make mbist-netlist-eco``
   * - DRC, LVS
     - clean
     - both levels and the ECO'd top pass the deck and LVS; 0 router markers
     - slice and ECO sign-off
   * - hand-off views
     - every view, timing as signed off
     - every view of release 1.1; each mode's SDC read back within 0.001 ps of
       sign-off's worst setup and hold
     - ``make handoff handoff-readback`` (``runs/handoff.rst``)

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

What release 1.1 closed
-----------------------

Closed: the functional ECO with its patches, tests, scripted stage, own
sign-off and own checks, release 1.0 rebuilt file for file, the hand-off
views of release 1.1, and the documents (specification, interface,
integration notes and test description). Nothing was listed in
``signoff/pending``.

Known weaknesses
----------------

These are the weaknesses of release 1.1's ECO. Those that it shares with
releases 1.0 and 2.0 are in the run record *Release 2.0 rebuild*, section
"Known weaknesses".

- The ECO stage chooses the registers to take in by random patterns
  (16,384 of them) where synthesis rebuilt a cone, and it reuses four nets
  matched by function on those patterns. A second set of patterns checks the
  planned cone before it is applied, and the ECO'd netlist is proved equal to
  the patched RTL's synthesis only by sign-off's ``equiv``.
- Sign-off's worst setup at the top is now the new cone of
  ``error_count_gray[7]``, +103.9 ps against 1.0's +127.4 ps, since the ten new
  gates are deeper than the three they replace.
- The reference model still wraps the count, as release 1.0 does. The patched
  testbench expects the held count from its own count of framing errors and
  compares the model's count with it modulo 256.
- The Gray code's one bit a step and its standing still at 255 are seen only
  through the TAP reads in traffic, since the testbench does not look inside
  the design. The saturation streams come from the bench's one fixed seed.
- The ECO'd top's coverage and mutants run in ``make signoff`` only, and not
  in CI. None of the 50 mutants that sign-off draws falls in the hold term, so
  ``make eco-bench-mutants`` runs twelve of its own.
- The own checks on the ECO'd top run MBIST with its signatures but not the
  done-edge, reset and test-mode runs of ``make mbist-netlist-wait``. The
  floorplan check reads the routed DEF, where its utilization band, a target
  of the placed design, counts without fill. The scan shift traces the ECO's
  chains against 1.0's chain report, which the ECO must leave as it was.
- The stuck-at patterns were generated for release 1.0's netlists and were
  not generated again for the ECO'd top.
- Sign-off's timer can't read the layout program's databases, so the frozen
  table starts from 1.0's final DEF, the file that 1.0's sign-off judged.
- Releases 1.0 and 1.1 read the same ``IDCODE`` (0x1CDEC001), so a tester
  can't tell their dies apart by it.
