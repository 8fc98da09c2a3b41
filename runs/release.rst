Release run
===========

Release 1.0 is the design at commit 2eacb1d, signed off by the run below. It
reads ``IDCODE`` 0x1CDEC001.

Commit 2eacb1d was cloned into a fresh folder with an empty build folder, and
``make signoff`` ran there once, from 19:53 to 21:29 on 23 December 2026
(5,722 s), with 8 threads for the flow and 8 jobs for the sign-off command.
Both levels were built from RTL to GDS, ``signoff run`` judged the slice and
then the top without ``--record``, and the project's own checks followed.
Every step passed.

==========================  ========  =======================================================
step                        seconds   result
==========================  ========  =======================================================
cdec_slice-final            219       slice to GDS
cdec_top-final              255       top to GDS, with the slice's views
signoff-cdec_slice          1,543     SIGNOFF PASS, 29 checks, goals and record included
signoff-cdec_top            3,054     SIGNOFF PASS, 30 checks, goals, levels and record
                                      included
flat-timing-cdec_slice      12        pass
flat-timing-cdec_top        85        pass, worst setup +64.4 ps (capture, SS), worst hold
                                      +8.1 ps (FF)
cdec_slice-clock            140       insertion 249.4 ps, skew 18.7 ps (slow)
cdec_top-clock              360       insertion 420.6 ps, skew 43.1 ps, trunk 109.5 ps
                                      matched within 3.6 ps (slow)
slvt-share                  2         slice 0.8%, top's own 0.6%, flat 0.8% of 134,643 cells
mbist-netlist               14        12 signatures equal to the model's, the stuck macro
                                      fails
scan-shift-cdec_slice       8         4 chains, 0 mismatches
scan-shift-cdec_top         16        16 chains, 0 mismatches
reset-unknowns              1         20,000 checks, 0 unknown
cdec_slice-check            7         pass, chains 4 x 2,184 flops
cdec_top-check              6         pass, chains of 2,408 and 2,409 flops
==========================  ========  =======================================================

The run ended with::

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    15 passed, 0 failed

``goals`` passed at both levels (2 of 2 items each) and ``record`` compared
20 figures of the slice and 21 of the top with ``runs/signoff.csv`` and passed,
so no figure moved. The sign-off figures are those of the earlier runs: slice
setup +9.3 ps and hold +5.9 ps, die 14,643 um2 at 53.1%, 30.79 mW, drop
0.33%; top setup +127.4 ps and hold +11.2 ps, die 90,579 um2, 181.94 mW, drop
1.66%. The GDS and DEF of both levels are the same files, by SHA-256, as those
of the working build and of the earlier release run, and so of a second clean
clone (run record *Views rebuilt from unchanged inputs*).

Checks added after commit 2eacb1d were run on this run's routed netlists
and parasitics, each on its own: ``make mbist-netlist-wait`` (done at ``tck``
edge 66 and not at 65, a core reset in the middle of a run, a run in test
mode) passed in 16.7 s, ``make liberty-vs-flat`` passed in 100 s
(``runs/liberty_vs_flat.rst``) and ``make atpg-cdec_slice`` decided every
fault of the slice in 463 s (``runs/atpg.rst``). ``make unit-benches`` needs
no layout. ``make signoff`` runs all three from commit c8ca8c0 on, but no whole
``make signoff`` has been run at that commit.

The hand-off views were then built in the same checkout by
``make -j 4 handoff handoff-readback``, which rebuilt no stage of either level.
It took 427 s and printed::

    handoff cdec_slice: 22 views in build/handoff/cdec_slice
    handoff readback: PASS, 8 figures within 1 ps of sign-off's
    handoff cdec_top: 24 views in build/handoff/cdec_top
    handoff readback: PASS, 10 figures within 1 ps of sign-off's

Every mode's SDC of both levels, read back with the hand-off netlist and
SPEF, gave the sign-off run's worst setup (SS) and hold (FF) to within
0.001 ps (top: +127.391 ps and +11.228 ps; slice: +9.323 ps and +5.856 ps).

After the release
-----------------

Later commits add checks and documents, and give the hand-off's Liberty
views a run of their own, which keeps the setup arcs on the ``scan_in`` pins. No
RTL, constraint, flow setting or sign-off configuration changed, so the
layouts of the release stand. The hand-off views were built again in the
release checkout at commit 9a28e84, where no flow stage was rebuilt, and read
back within 0.001 ps of sign-off in every mode (run record *Hand-off views and
their readback*).

Targets and results
-------------------

Every figure comes from that run (``make signoff`` at commit 2eacb1d, above),
unless the last column names another.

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
     - setup +127.4 ps, hold +11.2 ps; SIGNOFF PASS
     - top sign-off
   * - block throughput
     - 1 tile / 8 cycles at 8 lanes
     - 8 cycles a tile, 8 lanes
     - top sign-off, bench ``+test=workload``
   * - slice size
     - about 24,000 cells
     - 24,637 synthesized, 29,552 placed
     - slice sign-off
   * - top own size
     - about 16,000 cells (plan)
     - 8,515 synthesized, 16,435 placed
     - top sign-off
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
     - die 424.656 x 213.30 um (90,579 um2), core 422.496 x 211.14 um
     - top sign-off, goals
   * - top utilization
     -
     - 70.0% (slices and register files included)
     - top sign-off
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
     - ``make cdec_top-clock``
   * - flat timing
     - every mode, both corners
     - worst setup +64.4 ps (capture, slow), worst hold +8.1 ps (fast)
     - ``make flat-timing-cdec_top``
   * - static IR drop
     - 0.4% slice, 2.0% top
     - slice 0.29% VDD, 0.33% VSS; top 1.61% VDD, 1.66% VSS
     - slice and top sign-off
   * - power at the workload
     -
     - slice 30.79 mW, block 181.94 mW
     - slice and top sign-off
   * - scan chains
     - balanced within 10%
     - slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%)
     - scan shift runs
   * - SLVT share
     - at most 25% of cells
     - slice 0.8%, top's own cells 0.6%, flat 0.8% of 134,643 cells
     - ``make slvt-share``
   * - MBIST
     - pass, signatures as the model
     - pass, all 12 signatures equal to the model's on the routed netlists; the
       run with one macro stuck fails it; done first reads 1 at ``tck`` edge 66
       after the start; a core reset stops a run, test mode reads 0x1
     - ``make mbist-netlist mbist-netlist-wait``
   * - DRC, LVS
     - clean
     - both levels pass the deck and LVS; 0 router markers
     - slice and top sign-off
   * - hand-off views
     - every view, timing as signed off
     - every view of both levels; each mode's SDC read back within 0.001 ps of
       sign-off's worst setup and hold
     - ``make handoff handoff-readback`` (runs/handoff.rst)

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

What release 1.0 closed
-----------------------

Closed: the slice outline at 53%, both levels re-closed on it, the top's
outline following the slices, reproducible views, every hand-off view with
its read-back, the test engineering description and the integration notes
with the routed figures. Nothing was listed in ``signoff/pending``. RTL freeze
is at commit 3e2b435, and the benches cover all lines and branches of both
levels.

Its weaknesses, most of which releases 1.1 and 2.0 share, are in the run
record *Release 2.0 rebuild*, section "Known weaknesses".

Earlier release run
-------------------

Commit e19785b was cloned into a fresh folder with an empty build folder, and
``make signoff`` ran there once, from 17:25 to 19:02 on 23 December 2026
(5,849 s), with 8 threads for the flow and 8 jobs for the sign-off command.
Both levels were built from RTL to GDS, ``signoff run`` judged the slice and
then the top without ``--record``, and the project's own checks followed.

==========================  ========  =======================================================
step                        seconds   result
==========================  ========  =======================================================
cdec_slice-final            169       slice to GDS
cdec_top-final              312       top to GDS, with the slice's views
signoff-cdec_slice          1,888     SIGNOFF PASS, 29 checks, goals and record included
signoff-cdec_top            2,913     SIGNOFF PASS, 30 checks, goals, levels and record
                                      included
flat-timing-cdec_slice      13        pass
flat-timing-cdec_top        75        pass, worst setup +64.4 ps (capture, SS), worst hold
                                      +8.1 ps (FF)
cdec_slice-clock            129       insertion 249.4 ps, skew 18.7 ps (slow)
cdec_top-clock              312       insertion 420.6 ps, skew 43.1 ps, trunk 109.5 ps
                                      matched within 3.6 ps (slow)
slvt-share                  2         slice 0.8%, top's own 0.6%, flat 0.8% of 134,643 cells
mbist-netlist               8         12 signatures equal to the model's, the stuck macro
                                      fails
scan-shift-cdec_slice       6         4 chains, 0 mismatches
scan-shift-cdec_top         10        16 chains, 0 mismatches
reset-unknowns              1         20,000 checks, 0 unknown
cdec_slice-check            6         pass
cdec_top-check              5         FAIL, see below
==========================  ========  =======================================================

The sign-off verdicts were::

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the run ended with ``14 passed, 1 failed``. No figure moved against
``runs/signoff.csv`` (``record`` passed at both levels, 20 and 21 figures).

The top's floorplan check failed on its own defect. It traces each chain
through buffers and inverters by cell name, and synthesis had put a clock
inverter (``CKINVDCx20``) on one scan connection of chain 6, after the fourth
flop of its top segment, where the trace stopped::

    FAIL chain 6 does not end on scan_out[6]
    FAIL chain 6 leaves through scan_out[6] without a lockup latch
    FAIL 3374 of 3595 scan flops are on the chains

The scan shift simulation of the same run had shifted through chain 6 with
no mismatch. The check now takes clock inverters too (commit 2b50dc1). The
checkout was moved to that commit, which changes no input of any stage, so
make rebuilt nothing, and ``make cdec_top-check`` then passed::

    chains: 2408, 2409, 2408, 2409, 2408, 2409, 2409, 2409, 2408, 2409, 2409, 2409, 2408, 2409, 2409, 2409 flops
    check_floorplan cdec_top: pass

So this run did not end with every own check passing in one go. A second
``make signoff`` at the fixed commit was not run in this session.

The hand-off views were built in the same checkout, at commit 2b50dc1, by
``make -j 4 handoff handoff-readback``.
It took 8.6 minutes and printed::

    handoff cdec_slice: 22 views in build/handoff/cdec_slice
    handoff readback: PASS, 8 figures within 1 ps of sign-off's
    handoff cdec_top: 24 views in build/handoff/cdec_top
    handoff readback: PASS, 10 figures within 1 ps of sign-off's

Every mode of both levels read back the sign-off run's worst setup (SS) and
hold (FF) to within 0.001 ps, as in the working build (``runs/handoff.rst``).
