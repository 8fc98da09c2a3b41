Release run
===========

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
of the working build and of the earlier release run.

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
