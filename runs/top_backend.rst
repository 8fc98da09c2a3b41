Top from placement to GDS
=========================

The top was rebuilt from synthesis on the slice's views after the slice's
grid change (straps over its register file), taken through placement, the
clock tree, global and detailed route and the ECO stage on 8 threads (cores 8
to 14), and streamed with the routed slice merged. A run from synthesis to GDS
takes about 6 minutes, of which detailed routing is under one.

Global route
------------

Earlier trials had ended global route with 14 to 31 gcell edges one track
over, all with free tracks, while the die used 8% of its tracks. Every crowded
edge lay in a register file's column. The slices' ``in_`` pins sit in the west
half of their north edges, so each bit of the beat bus runs east and west
across the whole north band and passes every register file but the last. In
those columns only M6 crosses over the file, and the rest must squeeze through
the strip between the file and the slices' north edge, which was 4 um tall.
The repeaters of the bus lay in the lowest rows of that strip.

Two things made the strip worse than it had to be. Repair put crosstalk
buffers on every net into or over a slice, which no sign-off check asks for,
and added 6,918 buffers at global route. Without them (trial 6) it adds 6,
and the stage's worst setup went from +35.4 ps to
+110.7 ps, but the edges over stayed at 17, since the wires were the same.
The register files also stood 5 um below the core's north edge, which gave
the strip under them nothing.

We moved the register files against the core's north edge, which leaves 8.9
um above the slices, turned the crosstalk buffers off from the floorplan on,
and kept back 15% of M2 to M5 and 10% of M6 and M7 in global routing. Each
trial below ran from the floorplan or from the clock tree to the end of global
route, with the same synthesis.

=====  ===========================================  =======  ========  =========
trial  change                                       hold     last      setup at
                                                    buffers  edges     end (ps)
=====  ===========================================  =======  ========  =========
4      as left (files 4 um above the slices,        2,821    18        +35.4
       20% and 15% kept back)
6      4 without crosstalk buffers, from global     2,551    17        +110.7
       route only
8      files against the north edge, no crosstalk   1,877    7         +90.8
       buffers from the floorplan on
9      files against the north edge only            3,744    16        n/r
13     8 with 10% of M6 and M7 kept back, from the  1,114    11        +108.6
       floorplan
11     8 with 10% of M6 and M7, at global route     1,608    2         +109.6
       only
17     8 with 15% of M2 to M5 and 10% of M6 and M7  1,686    1         +122.7
       at global route only
=====  ===========================================  =======  ========  =========

A gap of 20% density under each file failed detailed placement (fixed taps
under the blockage), and soft blockages over the lowest rows or under the
files left 1 and 5 edges. Which trial came out clean depended as much on the
placement as on the setting, so the kept run was judged on its own.

Note that the stage's gate reads the log of the last incremental route only.
Where that route reroutes nothing it prints no overflow, and trial 17 and the
first kept run passed the gate while the route before them still had one
edge over. Their congestion reports list that edge. The kept run below shows
no edge over after any of its four routes.

Kept run
--------

The first kept run left 719 router markers, in two groups. The straps on M8
and M9 (1.6 um wide) stood 0.32 um apart, and the LEF wants 1.0 um beside
metal that wide. At the first and third register file, the M4 pins were
reached on M5 tracks half a pitch off those of the second and fourth, and
every pin edge there was full of shorts and spacing markers. The slices are
104.76 um apart, which is 2182.5 M5 tracks, so the files alternate. Each file
now sits 4 sites past a multiple of 8 sites, on the phase of the clean two.
Tie cells, which take their load's name, are renamed, because the test
constraints' ``u_tap.test_mode*`` found the TAP register's tie in one build and
stopped the clock tree stage.

The kept run's global route ended with no edge over. The tightest place was
the first file's pin edge at 120% of what detailed routing can fill, and
detailed routing ended with no marker after its usual passes (1.2% of the
die above 100% at global route)::

    ECO: 0 router markers after the first pass
    ECO: before repair, setup 135.8 ps, hold 14.5 ps

The ECO found nothing to repair. The beat bus, timed alone at the slow corner
on the global routes, now meets setup into every slice (slice 0 at +109.2 ps,
``u_slice0/in_data[181]``, against -3.9 ps before).

===================================  ===============  ===============
figure                               before (trial 4)  kept run
===================================  ===============  ===============
gcell edges over at global route     18               0
repair buffers at global route       6,918            85
hold buffers (tree, global route)    1,418, 2,821     1,198, 2,703
setup at global route (flow)         +35.4 ps         +89.5 ps
beat bus into slice 0, slow corner   -3.9 ps          +109.2 ps
router markers                       not routed       0
setup and hold after the ECO         not routed       +135.8, +14.5 ps
===================================  ===============  ===============

The clock report of the final stage gives 405 ps at the latest top register
and 137 ps at the slices' clock pins, so the trunk is where trial 4 had it.

First sign-off
--------------

The whole run of ``signoff/cdec_top.toml`` on that GDS passed placement, grid,
structure, design, crossings, lvs, power, electrical, corners, macros, bench,
clocks, the constraints and the gate-level simulation. Equivalence and the RTL
check failed on the 16 ``scan_in`` pins of the slices, which the top's
stitching fed from its own segments, and the static drop was far over the
top's 2%::

    FAIL  ir           0 of 2 items passed, 1441 s
            fail drop/VDD: 5.331 % (at most 2), 37.3 mV at u_tile_buf.u_ram1.u_macro (181.084, 198.144)
            fail drop/VSS: 5.22 % (at most 2), 36.5 mV at u_tile_buf.u_ram3.u_macro (390.604, 197.76)

Power grid
----------

The drop was not local to the register files. The top's cells dropped 3.9%
and the slices 5.3%. We reran sign-off's own drop script on that database with
the resistance of some layers set to almost nothing, to see where the drop
came from:

=====================================  =========
layers taken as ideal                  VDD drop
=====================================  =========
none (sign-off)                        5.33%
M1 to M3                               5.27%
M4 and M5                              3.24%
M6 and M7                              2.72%
M8 and M9                              2.89%
=====================================  =========

The current files named three causes. Each feed point sat on one 1.6 um M9
strap, and up to 11.8 mA ran along that strap to the next M8 crossing. Each
register file (5 mW from ``macro_mw`` on top of 5.8 mW from its Liberty) came
up through a single M5 strap of each net, with 2.6 mA in each M5 to M6 via.
And the analysis draws a slice's current at the middle of each of its M5
supply pins, 3.7 um from the nearest M6 strap, along a pin 0.12 um wide.

We then rebuilt the grid on the same routed database and ran the same script
on it, for each of the following:

=====  ==============================================  ==========  ==========
trial  grid                                            VDD         VSS
=====  ==============================================  ==========  ==========
1      M8 and M9 at 2 um and 6 um pitch, the widest    2.01%       2.42%
       the layers allow; a grid over each file; M6
       moved so that a pair lies near the slices'
       middle line
2      1 with M7 at 5.4 um                             1.46%       1.92%
3      2 with M7 2 um wide and the M6 pair straddling  1.14%       1.21%
       the middle line
5      3 with M7 1 um wide and the file grid's M6 at   1.21%       1.43%
       2.16 um
7      5 with the file grid kept to the file's middle  1.21%       1.49%
8      7 with M7 0.544 um wide at 2.7 um               1.25%       1.46%
10     8 without the file grid's M6 (kept)             1.25%       1.62%
=====  ==============================================  ==========  ==========

Trial 3 took three quarters of M7 and global route ended with 211 gcell edges
over, around the slices' north edges where only M6 and M7 pass. Trial 5 left 9
edges over at the first file's pin edge, where wires that cross the file on M6
come down. Trial 7 was routed and signed off (second sign-off below) with
1.26% and 1.49%, but its 1 um M7 straps broke the deck's widest M7 (0.64 um)
156 times. Trial 8 overflowed by 23 edges in the strip between the slices and
the second file, where the beat bus meets the file grid's M6, so the file grid
now has only M5 straps, joined to the core's M6, and M7 straps.

Chain order
-----------

The 16 chains now enter the slices straight from ``scan_in``, as the RTL
connects them, and go on from each slice's chain output through the top's
segment to ``scan_out``. Each slice's own latch at its chain end is the lockup
where a chain leaves a slice. A latch at the top was tried there first, on
the slice's clock pin, but the chain trace showed that the slice's last flop
sits behind a clock gate inside the slice, so that latch was on another clock
than its flop. The floorplan check and the chain trace pass on the placed top
(16 chains of 2,408 to 2,409 flops), and so does the scan shift simulation.

With the slices' chain inputs as in the RTL, equivalence and the RTL check
pass. The path from ``scan_in`` into a slice is now an asynchronous input at a
slice pin in the modes where the scan pins are untimed, so it is listed as a
crossing with its reason (``signoff run --only crossings``: 17 of 17).

Second sign-off
---------------

The whole run on trial 7's layout passed 27 checks, among them equivalence,
the RTL check, slack (setup +114.3 ps, hold +10.1 ps), the static drop and the
mutants. It failed three::

    PASS  ir           2 of 2 items passed, 1066 s
    FAIL  crossings    12 of 16 items passed, 397 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice3.scan_in[3] (clk).
    FAIL  drc          3 of 4 items passed, 5522 s
            fail rule/M7.W.2: 156 of 'Max. horizontal width of M7 : 640nm' at (133.38, 108.16) in cdec_top, ...
    ERROR record       0 of 1 items passed, 0 s

The crossing is the chain order's (see above) and is now listed. The M7
straps are now 0.544 um wide. The record needs a run with ``--record``.

Routing of the kept grid
------------------------

With the grid of trial 10, global route ended 2 edges over in that strip in
every run (10%, then 5% of M6 kept back), and with 15% of M2 to M5 changed to
12% as well. The fastroute settings are read at the floorplan, so they now
count as a floorplan input. Two changes made the last route clean: placement
aims at 85% route demand, as the slice's does, and M6, which carries no cell
pins and is used on 6% of its tracks, keeps nothing back. The first detailed
route then left 3 markers at one net beside the third file's supply bar on M4.
The ECO now routes the nets of such markers afresh from their guides, which
cleared them in one round::

    ECO: 3 router markers after the first pass
    ECO: round 1 routed net309 afresh, 0 router markers
    ECO: before repair, setup 134.9 ps, hold 12.6 ps

The stage's gate also changed. An incremental route with nothing to reroute
prints no overflow, and a run with 2 edges over had passed through such a
route. The gate now keeps the state of the route before it, and it failed on
that run's log.

===================================  ===============  ===============
figure                               first kept run   kept run
===================================  ===============  ===============
tightest place at global route       120%             121%
gcell edges over at the last route   0                0
hold buffers (tree, global route)    1,198, 2,703     1,636, 4,680
router markers                       0                0
setup and hold after the ECO (flow)  +135.8, +14.5    +134.9, +12.6
===================================  ===============  ===============

Third sign-off
--------------

The whole run on the kept layout passed 28 checks, among them equivalence, the
RTL check, crossings (17 of 17), slack (setup +151.3 ps, hold +11.5 ps), the
deck, lvs, the mutants and the gate-level simulation. It failed one::

    PASS  drc          3 of 3 items passed, 4544 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail cdec_slice: no run of its own has judged this GDS; see 'signoff help levels'

The change to the global-route gate in ``tools/layout.mk``, which every slice
stage reads, had rebuilt the slice from placement after its passing run. The
rebuilt slice's DEF, netlist, SPEF, LEF and Liberty views are the same files
byte for byte, but its GDS carries its write time. Without a slice run on that
GDS, power and drop counted each slice with its Liberty power only (60.4 mW
in all against 183.5 mW), so that run's drop of 1.13% and 1.51% is not the
figure. The slice's whole run was repeated on the rebuilt GDS and passed with
the same figures (setup +8.4 ps, hold +5.3 ps), and then::

    signoff run signoff/cdec_top.toml --only levels,power,ir
    PASS  power        4 of 4 items passed, 184 s
    PASS  ir           2 of 2 items passed, 668 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=183.48

The drop is 1.19% on VDD and 1.62% on VSS against the top's 2%, worst at the
fourth register file on VSS, as the trials estimated.

The top's whole run was then repeated on the same files and ends with
SIGNOFF PASS (29 checks passed, setup +151.3 ps, hold +11.5 ps, 183.48 mW),
recorded in ``runs/signoff.csv``.

Clock
-----

``make cdec_top-clock`` times the top flat with its four slices, from both
levels' routed netlists and parasitics::

    corner slow: insertion 414.4 ps, skew 61.6 ps over 38567 sinks, trunk 96.7 ps matched within 19.3 ps
    corner fast: insertion 252.8 ps, skew 52.1 ps over 38567 sinks, trunk 62.1 ps matched within 18.1 ps

Both are within the specification's 600 ps and 100 ps, and the trunk within
the plan's 220 ps. The four slices' clock pins match within 19.3 ps against
the plan's 20 ps, which leaves little. The first kept run gave 422.5 ps,
50.4 ps and 123.3 ps within 4.0 ps at the slow corner.
