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
detailed routing ended with no marker after its usual passes::

    [INFO GRT-9011] Tightest area (71.8, 190.4) (74.1, 192.7) um: 120% of what
      detailed routing can fill; 1.2% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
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

Sign-off
--------

The whole run of ``signoff/cdec_top.toml`` started on this GDS. Placement,
grid, structure, design, crossings, lvs, power, electrical, corners, macros,
bench, clocks, the constraints and the gate-level simulation passed. Slack and
routing failed only on the pending rows that this run outgrew, which are now
removed. Equivalence and the RTL check fail on the 16 ``scan_in`` pins of the
slices, which scan stitching feeds after synthesis. The static drop is 5.33%
on VDD and 5.22% on VSS against 2%, worst inside the second and fourth
register file::

    FAIL  ir           0 of 2 items passed, 1441 s
            fail drop/VDD: 5.331 % (at most 2), 37.3 mV at u_tile_buf.u_ram1.u_macro (181.084, 198.144)
            fail drop/VSS: 5.22 % (at most 2), 36.5 mV at u_tile_buf.u_ram3.u_macro (390.604, 197.76)

The slice's register file dropped most in its block too, until a strap pair
was added halfway between the M5 straps over it. The same cure at the top is
untried. Each open item is a row of the pending list.

Clock
-----

``make cdec_top-clock`` times the top flat with its four slices, from both
levels' routed netlists and parasitics. Its script had stopped at linking
under this machine's OpenROAD, which needs the LEFs first, and the design is
now linked hierarchically so that each slice's parasitics are read under its
instance::

    corner slow: insertion 422.5 ps, skew 50.4 ps over 38567 sinks, trunk 123.3 ps matched within 4.0 ps
    corner fast: insertion 246.9 ps, skew 31.4 ps over 38567 sinks, trunk 72.6 ps matched within 3.6 ps

Both are within the specification's 600 ps and 100 ps. The trunk to the
slices is 123 ps against the plan's 220 ps, and the four slices match within
4 ps against 20 ps.
