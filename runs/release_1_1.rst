Release 1.1 run
===============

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
runs, the top's against the ECO'd top's run (``runs/handoff.rst``).

CI (``.ci/run``) ran in a clean clone with an empty ``HOME`` at the same
commit: 11 passed, 0 failed, 1,359 s, with ``bench-top-eco`` (lock, design
and bench of the ECO'd top) in 79 s.
