Slice from placement to GDS
===========================

The placed slice (``GATHER_LANES`` = 8, 29,500 cells with taps) was taken
through the clock tree, global and detailed routing, the ECO stage on the
routed database, GDS and the views for the top level, on 8 threads (cores 0 to
7). The back end runs in about four minutes. Every figure below comes from a
run of the committed flow or of one of the trials named, and the trials that
were not kept are left out of the flow.

Clock tree
----------

The tree is built for the register tree with the three SRAM clock pins taken
off, with wires estimated on M5, LVT buffers from BUFx4 to BUFx12 and a skew
bound of 40 ps for the tree builder. The port budgets are then read again
against the tree's mean arrival, and timing is repaired only after that, at
both corners.

The first tree left the SRAM clock pins on the nearest ungated leaf net, as
the earlier trial had. Each macro clock pin loads 25 fF, about fifty flop
clock pins, and the index map puts two of them on one leaf. That leaf became
the latest sink of the tree, 305 ps against 259 to 277 ps for the flops
(placement estimate, slow corner, late derate and the port's driving cell
included). Moving the pins one level up made it worse (a flop behind that net
reached 318 ps), because the load then slowed a whole branch. Each SRAM clock
pin now gets a leaf buffer of its own, fed from the net above the nearest
ungated leaf and placed 4 um west of the pin. The SRAM pins then arrive at
249 ps on the routed slice, among the flops.

The clock gates of the input buffer are balanced with the free branches. The
tree builder's spread over all sinks was 24 to 28 ps, against 190 ps between
gated and free branches in the earlier trial with the stock tree. Hold repair
after the tree added about 1,360 buffers and about 200 more at global route,
against about 5,200 in that trial.

Insertion delay and skew
------------------------

``make cdec_slice-clock`` measures the routed slice from the clock port to
every clock pin on extracted wires, with no driving cell and no derate, as the
plan counts the slice's share. The limits are the plan's 270 ps for the slice
and the specification's 100 ps of skew.

=======  =====  ===============================  ============================
corner   sinks  flops (min, mean, max)           SRAM pins (min, max)
=======  =====  ===============================  ============================
slow     8,739  232.5, 242.8, 255.2 ps           249.0, 249.4 ps
fast     8,739  136.5, 144.4, 152.9 ps           148.7, 149.4 ps
=======  =====  ===============================  ============================

Insertion is 255.2 ps at the slow corner and skew 22.7 ps (16.4 ps at the fast
corner). The 77 lockup latches arrive at 227 to 243 ps and are left out of the
figures. The check failed, as it must, when run with an insertion limit of
250 ps (on the layout before the grid change below, at 256.5 ps).

Gather hotspot
--------------

The earlier trial global route had 2% of the die over what detailed routing
can fill, at M4 over the gather, and ended with overflow. We judged each
remedy at global route, on the same placement flow and tree. The hot gcell
edges lay over the gather's 32-to-1 selections: dense AND-OR cells (AO332,
AO222, OR4 and OR5) whose select nets fan out to about twenty cells each. The
area density of the placement was even at about 60%, and the south-west
corner of the core stayed empty.

========================================  ========  ========  ========  ==========
placement                                 tracks    die over  tightest  edges over
                                          used      100%      area      at the end
========================================  ========  ========  ========  ==========
as placed, density 0.62                   31.9%     2.1%      108%      12
one free site beside 5,524 gather cells   32.9%     2.5%      111%      7
two free sites beside them                35.5%     3.0%      111%      18
soft blockage over the gather's area      34.1%     4.3%      115%      3
route demand target 0.9                   33.3%     0.1%      103%      1
route demand target 0.85 (kept)           33.6%     0.0%      100%      0
========================================  ========  ========  ========  ==========

Padding spread the selections but lengthened their select nets, so demand rose
with the area. A density limit on the gather's area (a partial blockage)
stopped detailed placement, because fixed taps lie under it, and the soft
blockage that followed emptied the area and piled the gather round its edges.
The placer's routability mode already swells cells where a trial route is
crowded, and by default it stops at a demand of 100% of the tracks. With the
target at 85%, the gather spreads into the empty corner and the route ends
without overflow. The global route stage now fails when its last route leaves
an edge over capacity.

Supply grid
-----------

The first sign-off run failed the slice's share of the static drop, 0.4%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1860 s
           fail drop/VDD: 0.46643 % (at most 0.4), 3.26 mV at u_index_ram.u_macro (95.18, 54.768)
           fail drop/VSS: 0.47657 % (at most 0.4), 3.34 mV at u_index_ram.u_macro (95.18, 54.384)

Every cell stayed under 1.8 mV. Sign-off feeds the register file's power
(10.8 mW with the 5 mW allowance) onto its own M4 bars, 0.096 um wide, and the
5.4 um strap pitch left only two M5 straps a net across the macro's 8.36 um.
We tried three grids, each to GDS, and read their drop with a scratch run of
the sign-off's own drop step on the trial layout (not part of the project).

========================================  ==========  ==========  ============
grid                                      drop        global      slack at the
                                                      route       ECO (setup,
                                                      overflow    hold)
========================================  ==========  ==========  ============
M5 straps at 5.4 um (first)               0.47%       none        +4.7, +5.8
denser M5 straps in the SRAM macro grid   not read    1 edge      +7.5, +7.0
M5 straps at 2.7 um                       0.28%       3 edges     +0.5, +1.1
M5 straps at 3.6 um                       0.20%       2 edges     +3.2, +2.6
5.4 um, and straps halfway between them   0.28%       none        +5.9, +4.8
over the register file (kept)
========================================  ==========  ==========  ============

Straps of a macro grid left the macros' bars cut off from the core grid. The
denser core grids took M5 tracks from the color list's south-west corner, where
its read data turns south to the gather, and left overflow there. The kept grid
adds one strap pair over the register file alone, so the straps over the macro
stand 2.7 um apart as in the 2.7 um grid, and the rest of the slice is as before.

Routing and ECO
---------------

On the first layout, detailed routing left one short on M4 at the color list's
south-west corner, which stops extraction. The ECO stage routes the database
once more from its wires, which cleared it, and then times it on extracted
wires at both corners. On the kept layout the router finished clean, and the
ECO read 5.9 ps of setup slack and 4.8 ps of hold slack, so no repair was
needed.

A first ECO run read no wires into the timer, because the extraction was not
passed on through a SPEF file. On that timing it saw 28 ps of hold misses,
changed 5,910 cells and reported 6.9 ps of setup slack. The stage now writes
and reads the SPEF at each corner, and that database was not used.

=====================  ==============  ==============  ==============
figure (kept layout)   global route    routed, ECO     sign-off
=====================  ==============  ==============  ==============
setup (slow)           +1.9 ps         +5.9 ps         +8.4 ps
hold (fast)            +8.6 ps         +4.8 ps         +5.3 ps
router markers                         0               0
wire                                   285 mm          285 mm
utilization                            52%             51.6%
=====================  ==============  ==============  ==============

Sign-off
--------

The whole run on the kept layout, with ``--record``, ended in a pass, and its
figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1883 s
   PASS  ir           2 of 2 items passed, 2409 s
   PASS  drc          3 of 3 items passed, 2626 s
   PASS  gatesim      24 of 24 items passed, 3068 s
   SIGNOFF PASS cdec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack is 8.4 ps (in_data_q[174] at the slow corner) and hold slack
5.3 ps (in_data_q[13] at the fast corner), in every mode. Sign-off reads the
mean clock latency at 243 ps and the skew at 25.7 ps, the static drop at 0.28%
(2.0 mV) and utilization at 51.6%. Its timing of paths through the SRAMs rests
on their typical-only views, so those figures are estimates.

The earlier run on the first grid also failed gatesim, on every bench case
from the seed-2 and all-ones starts, with the top's tile-buffer assertion
(``rtl/cdec_tile_buffer.sv`` line 165) at time 0, and on the stuck-SRAM cases,
whose fault hook did not match the flattened names. Both passed on this run,
after the fault hook was changed to match escaped names. The assertion cases
were not traced further. The run took 56 minutes on 8 cores at ``-j 4``.
