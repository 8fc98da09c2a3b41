Both levels on the 53% slice outline
====================================

The routed slice of the earlier outline (100.44 x 149.58 um) held 7,471 um2
of cells, taps and macros, 51.6% of its core, against the specification's
53%. The outline was derived again from that area (specification, section
Floorplan): a core of 96.984 x 145.53 um at 1.5:1 and a die of 99.144 x
147.69 um. The top keeps its west band and its 4.32 um channels and stays
2:1, so its die went from 429.84 x 216.0 um to 424.656 x 213.30 um. Every run
below is on the RTL frozen at commit 3e2b435, on 8 threads.

Slice
-----

The first run on the smaller core (color list 20 rows above the index map, as
before) ended global route with two gcell edges one track over, both with free
tracks, at the color list's south-west corner (63.3 to 65.0, 75.8 to 76.4 um).
The routes to the index map's pins come down the west side of the color list
and turn east in the 5.4 um between the two macros, so the corner carries the
turn. The placement density at global route was 0.45 of the free area at the
least (GPL-1004), against a target of 0.62, and the stage's worst setup was
+2.1 ps on ``mbist_clear`` into its input register.

Two changes were tried, each from the stage it touches to global route.

=====================================  =================  ========================  =========
change                                 edges over after   tightest gcell            setup at
                                       repair (last)                                end (ps)
=====================================  =================  ========================  =========
none (20 rows between the macros)      2                  (74.1, 38.8), 104%        +2.1
placement density 0.55 in place of     3                  (77.5, 19.4), 105%        +5.2
0.62
color list 30 rows above the index     0 (7 after the     (73.0, 37.6), 104%        +6.5
map                                    first route)
=====================================  =================  ========================  =========

Spreading the cells at 0.55 moved the crowding into the gather's rows, so
the density stays at 0.62. With 8.1 um between the macros the turn has room,
and the route after timing repair left no edge over. We kept that.

The free area is used as follows. Cells cover 5,569 um2 of the core; taps,
decap and filler the other 6,005 um2 of free rows. In bins of 5 um, 12% of the
free core holds less than 10% of cells: a strip along the west edge south of
the scan pins, and the north-east corner above the color list, where no pin
or macro draws logic. The gather's rows in the south hold 10 to 50% of cells,
because the placer swells cells there until the trial routes use at most 85%
of the tracks. Those strips are filled with decap cells, which the grid
analysis counts.

The worst setup and hold paths of the sign-off run are in the same class: the
``in_data`` port budget into the input registers (``in_data[219]`` for setup,
+9.3 ps). The budget gives a register 205 ps after the input's 710 ps at the
slow corner, and a minimum of 0 ps at the fast one, both from the budget's
reference register. At global route the register of ``in_data[3]`` was
clocked 22 ps after that register at the fast corner, and repair had put two
hold buffers on its input, which take the slow corner's margin. Setup and hold are closed from the two sides of that window, so
neither can gain without the other losing, and both keep a few ps.

==========================  ======================  ======================
figure                      earlier outline         53% outline
==========================  ======================  ======================
die                         100.44 x 149.58 um,     99.144 x 147.69 um,
                            15,023.8 um2            14,642.6 um2
utilization                 51.6%                   53.1%
setup (sign-off)            +8.4 ps                 +9.3 ps
hold (sign-off)             +5.3 ps                 +5.9 ps
global route overflow       0                       0
router markers after ECO    0                       0
static drop                 0.28%                   0.29% VDD, 0.33% VSS
power                       30.77 mW                30.79 mW
clock insertion, skew       255.2 ps, 22.7 ps       249.4 ps, 18.7 ps
(slow, own check)
==========================  ======================  ======================

The sign-off run on the new slice (``signoff run signoff/cdec_slice.toml -j 8
--record``, 31 minutes) ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1680 s
    SIGNOFF PASS cdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck ran on 36 of the slice's 150 windows, as sign-off draws them.

Top
---

The first top run on the new slices ended global route with one gcell edge
one track over, at (179.5, 174.4 um), in the strip between slice 1's north
edge and its register file, where the beat bus runs east and west. The strip
was 8.1 um tall, since the north band had lost 0.81 um with the core's height.
The output band under the slices holds 11% of cells, so it gave three rows
to the north band (21.6 to 20.79 um), and the strip is 8.9 um again, as on the
signed-off top. Global route then ended with no edge over, and the ECO stage
with no router marker.

Flat clock on the routed levels (``make cdec_top-clock``, slow corner)::

    trunk  latest 109.5 ps, spread 3.6 ps
    corner slow: insertion 420.6 ps, skew 43.1 ps over 38567 sinks, trunk 109.5 ps matched within 3.6 ps

The slices' clock pins are matched within 3.6 ps against the plan's 20 ps
(19.3 ps on the earlier layout). The insertion delay is within 600 ps and the
skew within 100 ps.

============================  ======================  ======================
figure (top sign-off)         earlier outline         53% outline
============================  ======================  ======================
die                           429.84 x 216.00 um      424.656 x 213.30 um,
                                                      90,579 um2
setup                         +151.3 ps               +127.4 ps
hold                          +11.5 ps                +11.2 ps
static drop VDD, VSS          1.19%, 1.62%            1.61%, 1.66%
power                         183.48 mW               181.94 mW
flat insertion, skew (slow)   414.4 ps, 61.6 ps       420.6 ps, 43.1 ps
trunk match                   19.3 ps                 3.6 ps
============================  ======================  ======================

The top's sign-off run on these slices (``signoff run signoff/cdec_top.toml
-j 8 --record``, 37 minutes) ended::

    PASS  ir           2 of 2 items passed, 765 s
    levels cdec_slice build/signoff/cdec_slice/report.json says PASS
    SIGNOFF PASS cdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup is the broadcast dispatch bus into ``u_slice0/in_data``, as
before. The VDD drop rose to 1.61% at a register-file clock buffer near the
north edge (173.2, 210.3 um), and the worst VSS point is at the fourth
register file, as before. Both stay under the 2% limit, so the grid is
unchanged.
