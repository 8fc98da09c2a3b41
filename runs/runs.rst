Runs
====

Figures after placement rest on estimated wires and ideal clocks, the SRAMs'
typical views and, at the top, the placed slice's views, so all are estimates.
Setup is at the slow corner and hold at the fast one.

==========  ==========  ========  =========  ========  ========  =====  ==========  =============================
level       stage       WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)  record
==========  ==========  ========  =========  ========  ========  =====  ==========  =============================
cdec_slice  placement   +37.0     0          +3.1      not run   n/r    7,214       Slice outline from the first
                                                                                    synthesis
cdec_top    placement   +10.2     0          +6.2      not run   n/r    63,693      Top outline with the placed
                                                                                    slice's views
cdec_slice  global      +2.7      0          +10.0     12 edges  n/r    7,508       Slice from placement to GDS
            route                                                                   (first trial, not kept)
cdec_slice  routed      +4.7      0          +5.8      0         1, 0   7,475       Slice from placement to GDS
            and ECO                                                      after ECO  (M5 straps at 5.4 um)
cdec_slice  sign-off    +3.0      0          +6.8      0         0      7,475       same; static drop 0.47%
cdec_slice  global      +1.9      0          +8.6      0         n/r    7,471       Slice from placement to GDS
            route                                                                   (straps added over the
                                                                                    register file)
cdec_slice  routed      +5.9      0          +4.8      0         0      7,471       same
            and ECO
cdec_slice  sign-off    +8.4      0          +5.3      0         0      7,471       same; SIGNOFF PASS
cdec_top    global      +89.5     0          +12.3     0         n/r    64,053      Top from placement to GDS
            route                                                                   (register files moved north)
cdec_top    routed      +135.8    0          +14.5     0         0, 0   64,053      same
            and ECO
cdec_top    global      +117.7    0          +10.2     0         n/r    64,084      Top from placement to GDS
            route                                                                   (grid for the bump array,
                                                                                    slice chains first)
cdec_top    routed      +114.0    0          +10.5     0         0, 0   64,084      same
            and ECO
cdec_top    sign-off    +114.3    0          +10.1     0         156    64,084      same; drop 1.26%, M7 straps
                                                                                    too wide for the deck
cdec_top    global      +112.0    0          +13.1     0         n/r    64,284      same (kept grid, route
            route                                                                   demand 85%)
cdec_top    routed      +134.9    0          +12.6     0         0, 0   64,284      same
            and ECO
cdec_top    sign-off    +151.3    0          +11.5     0         0      64,284      same; drop 1.19% and 1.62%;
                                                                                    SIGNOFF PASS
cdec_slice  global      +2.1      0          n/r       2 edges   n/r    7,466       Both levels on the 53% slice
            route                                                                   outline (macros 20 rows
                                                                                    apart, not kept)
cdec_slice  global      +5.2      0          n/r       3 edges   n/r    7,504       same, density 0.55 (not
            route                                                                   kept)
cdec_slice  global      +6.5      0          n/r       0         n/r    7,488       same, macros 30 rows apart
            route
cdec_slice  routed      +14.2     0          +4.2      0         0, 0   7,488       same
            and ECO
cdec_slice  sign-off    +9.3      0          +5.9      0         0      7,488       same; drop 0.29% and 0.33%;
                                                                                    SIGNOFF PASS
cdec_top    global      n/r       n/r        n/r       1 edge    n/r    62,365      same (output band 21.6 um,
            route                                                                   not kept)
cdec_top    routed      +71.6     0          +9.6      0         0, 0   62,450      same (output band 20.79 um)
            and ECO
cdec_top    sign-off    +127.4    0          +11.2     0         0      62,450      same; drop 1.61% and 1.66%;
                                                                                    SIGNOFF PASS
cdec_slice  sign-off    +9.3      0          +5.9      0         0      7,488       Release run (clean checkout,
                                                                                    same views); SIGNOFF PASS
cdec_top    sign-off    +127.4    0          +11.2     0         0      62,450      Release run; SIGNOFF PASS
cdec_slice  sign-off    +9.3      0          +5.9      0         0      7,488       Second release run at
                                                                                    2eacb1d, every step passed;
                                                                                    SIGNOFF PASS
cdec_top    sign-off    +127.4    0          +11.2     0         0      62,450      same; SIGNOFF PASS
cdec_top    ECO run 1   +70.3     0          +9.6      n/r       0, 0   62,451      Release 1.1 ECO, fillers
            (routed)                                                                taken from a box, 6 cells
                                                                                    moved (not kept)
cdec_top    ECO run 2   +71.6     0          +9.6      n/r       0, 0   62,451      Release 1.1 ECO: 10 cells
            (routed)                                                                added, 3 removed
                                                                                    (``runs/eco.rst``)
cdec_top    ECO         +103.9    0          +11.2     0         0      62,451      ECO sign-off 1; levels failed
            sign-off                                                                without the slice's run
cdec_slice  sign-off    +9.3      0          +5.9      0         0      7,488       Release 1.1 run at 111f73c
                                                                                    (``runs/release_1_1.rst``);
                                                                                    SIGNOFF PASS
cdec_top    sign-off    +127.4    0          +11.2     0         0      62,450      same, release 1.0 top;
                                                                                    SIGNOFF PASS
cdec_top    ECO         +103.9    0          +11.2     0         0      62,451      same, ECO'd top; drop 1.61%
            sign-off                                                                and 1.66%; SIGNOFF PASS
cdec_slice  global      n/r       n/r        n/r       5 edges   n/r    n/r         Release 2.0 rebuild with
            route                                                                   spares (route demand 85%,
                                                                                    not kept)
cdec_slice  routed      +9.0      0          n/r       0         0, 0   n/r         same, route demand 80%
            and ECO
cdec_slice  sign-off    +11.1     0          +4.0      0         0      n/r         same; SIGNOFF PASS
cdec_top    routed      +112.7    0          n/r       0         0, 0   n/r         same, 8 north-band groups
            and ECO                                                                 (not kept)
cdec_top    routed      +140.1    0          n/r       0         0, 0   n/r         same, 10 north-band groups
cdec_top    sign-off    +137.0    0          +9.9      0         0      n/r         same; SIGNOFF PASS; spare
                                                                                    check fails (90.0 um)
cdec_top    global      n/r       n/r        n/r       2 edges   n/r    n/r         same, soft blockages over the
            route                                                                   channels (not kept)
cdec_top    global      n/r       n/r        n/r       2 edges   n/r    n/r         same, no blockages; 15
            route                                                                   registers between the slices'
                                                                                    edges moved into the bands
                                                                                    (not kept)
cdec_top    global      n/r       n/r        n/r       1 edge    n/r    n/r         same, only the 2 registers
            route                                                                   beyond reach moved (not kept)
cdec_top    global      +112.3    0          n/r       0         n/r    n/r         same, route demand 80%
            route
cdec_top    routed      +151.6    0          +9.4      0         0, 0   n/r         same
            and ECO
cdec_top    sign-off    +164.9    0          +10.5     0         0      n/r         same; SIGNOFF PASS; spare
                                                                                    check passes (46.9 um)
cdec_slice  release     +11.1     0          +4.0      0         0      n/r         Release run 2.0 at 75f0669
            sign-off                                                                (``runs/release_2_0.rst``);
                                                                                    SIGNOFF PASS, layouts equal to
                                                                                    the development build's
cdec_top    release     +164.9    0          +10.5     0         0      n/r         same; SIGNOFF PASS; 21 of 21
            sign-off                                                                steps pass
cdec_top    ECO 2.1     +151.6    0          +9.4      0         0, 0   n/r         Release 2.1 ECO on spares, any
            run 1                                                                   layer: drew on M1 to M6 (not
                                                                                    kept)
cdec_top    ECO 2.1     n/r       n/r        n/r       n/r       n/r    n/r         same, M5 as the detailed
            run 2                                                                   router's top layer: 24,027
                                                                                    markers (stopped)
cdec_top    ECO 2.1     +151.6    0          +9.4      0         0, 0   n/r         same, guides up to M5: M1 to M5
            run 3                                                                   (``runs/eco_2_1.rst``)
cdec_top    ECO 2.1     +164.9    0          +10.5     0         0      n/r         same; SIGNOFF FAIL on goal
            sign-off 1                                                              cells_added 1 (the tie-high)
cdec_top    ECO 2.1     +164.9    0          +10.5     0         0      n/r         AO22 on the old net in place of
            sign-off 2                                                              the tie-high; SIGNOFF PASS,
                                                                                    drop 1.66%, recorded
cdec_slice  release     +11.1     0          +4.0      0         0      n/r         Release run 2.1 at 5592783
            sign-off                                                                (run record *Release 2.1 run*);
                                                                                    SIGNOFF PASS, layouts equal to
                                                                                    release 2.0's checksums
cdec_top    release     +164.9    0          +10.5     0         0      n/r         same, release 2.0 top; SIGNOFF
            sign-off                                                                PASS
cdec_top    release     +164.9    0          +10.5     0         0      n/r         same, 2.1 top; SIGNOFF PASS,
            ECO 2.1                                                                 ECO files equal to the
            sign-off                                                                development build's; 38 of 38
                                                                                    steps pass
cdec_slice  timing at   -28.4     -677       +4.2      n/r       n/r    n/r         release 2.0's slice, sign-off
            833 ps                                                                  timing at 833 ps (run record
                                                                                    *Speed grade 1.2 GHz: release
                                                                                    2.0's layouts at 833 ps*)
cdec_top    timing at   +54.9     0          +10.5     n/r       n/r    n/r         same, 2.0's top with the
            833 ps                                                                  slices' views; flat -64.6 ps
                                                                                    (capture), 480 endpoints
cdec_slice  global      n/r       n/r        n/r       1 edge    n/r    n/r         Main's layout at 1.06 GHz
            route                                                                   (gather's new register; not
                                                                                    kept)
cdec_slice  global      +3.4      0          n/r       0         n/r    n/r         same, strip past the color
            route                                                                   list's corner
cdec_slice  sign-off    +8.9      0          +5.1      0         0      n/r         same; SIGNOFF PASS, recorded
cdec_top    global      +99.1     0          n/r       0         n/r    n/r         same, crosstalk repair on
            route                                                                   (5,099 buffers)
cdec_top    routed      +88.3     0          +8.8      0         0, 0   n/r         same, ECO with timing repair
            and ECO                                                                 always (not kept)
cdec_top    sign-off    -125.5    n/r        n/r       0         n/r    n/r         same; SIGNOFF FAIL on shift
                                                                                    setup at scan_out[15] (stopped)
cdec_top    routed      +83.2     0          +8.8      0         0, 0   n/r         same, timing repair only where
            and ECO                                                                 it fails (not kept)
cdec_top    sign-off    -125.5    n/r        n/r       0         n/r    n/r         same; the same failure
                                                                                    (stopped)
cdec_top    routed      +85.3     0          +8.8      0         0, 0   n/r         same, scan_out wires rebuilt
            and ECO                                                                 in the ECO
cdec_top    sign-off    +101.3    0          +9.3      0         0      n/r         same; SIGNOFF PASS, drop
                                                                                    1.77%, recorded
cdec_slice  timing at   -21.0     -319       n/r       n/r       n/r    n/r         same slice at the 1.2 GHz
            833 ps                                                                  grade
cdec_top    release     +101.3    0          +9.3      0         0      n/r         Clean make signoff of 8d6ed1d;
            sign-off                                                                both levels SIGNOFF PASS,
                                                                                    GDS equal to the development
                                                                                    build's; 21 of 23 steps pass
cdec_slice  global      +1.1      0          n/r       0         n/r    n/r         Main's layout with the list
            route                                                                   load's fixed ready cycle
cdec_slice  sign-off    +4.8      0          +6.1      0         0      n/r         same; SIGNOFF PASS, recorded
cdec_top    global      +92.5     0          n/r       0         n/r    n/r         same, crosstalk repair
            route                                                                   (5,597 buffers)
cdec_top    routed      +79.1     0          +10.8     0         0, 0   n/r         same
            and ECO
cdec_top    sign-off    +101.5    0          +11.1     0         0      n/r         same; SIGNOFF PASS, drop
                                                                                    1.66%, recorded; 17 of 17
                                                                                    own steps pass
cdec_top    release     +101.5    0          +11.1     0         0      n/r         Clean make signoff of 7f042f7;
            sign-off                                                                both levels SIGNOFF PASS,
                                                                                    GDS equal to the development
                                                                                    build's; 23 of 23 steps pass
==========  ==========  ========  =========  ========  ========  =====  ==========  =============================

Area is cells, taps and macros (slices included at the top). The slice took
about 4 minutes from RTL to placement, its views and the top's placement
together, on 8 threads, and about 4 more from placement to GDS. Routed figures
are on extracted wires, in the flow's own timer up to the ECO and in sign-off
after it.
