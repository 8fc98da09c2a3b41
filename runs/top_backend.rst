Top from placement toward GDS
=============================

The top was rebuilt from synthesis on the routed slice's views (LEF and a
Liberty view for each corner, each written in a session of its own) and taken
through the clock tree and global route on 8 threads (cores 8 to 14). Each
trial below is one run of the committed flow from placement to the end of
global route, about 7 minutes. No trial ended global route without overflow,
so the top was not detailed-routed, and it has no ECO run, GDS or sign-off
run yet. Every figure is the flow's own, on estimated wires and the SRAMs'
typical views, so all are estimates.

Clock tree
----------

The slices' clock pins are sinks whose Liberty view carries their own tree
(256 to 262 ps at the slow corner), and the tree builder balances the top's
registers to the end of it. The register files' clock pins are taken off
before the tree and get leaf buffers on the register tree after it. In the
kept floorplan (trial 4) the tree builder gives 128.3 to 410.0 ps for the
sinks of clk, the slice clock pins being the earliest, and the timer after
the tree puts ``u_slice1/clk`` at 118.9 ps. The trunk is therefore about
120 to 130 ps against the plan's 220 ps. How closely the four slices match
(20 ps in the plan), and the flat insertion and skew from the clk port with
the port's driving cell and the late derate, need the routed top, and
``make cdec_top-clock`` has not run.

Repair after the tree, with the port budgets read again from the tree, left
setup at +110 ps and hold at +10.5 ps with 1,418 hold buffers.

Global route
------------

The first trial ended with 27 gcell edges over by one track each, all with
free tracks, while the die used 8% of its tracks. The crowded edges lay
between the second register file and the north edge of slice 1, where the
slice's ``in_`` pins are. Each later trial changed one thing from the one
before, and was judged by the route at the end of the stage.

=====  ====================================  =====  =======  =======  ====  =========
trial  change                                first  repair   hold     last  setup at
                                             route  buffers  buffers  edges end (ps)
=====  ====================================  =====  =======  =======  ====  =========
1      as placed (register files a third     12     6,123    3,491    27    +50.0
       of the way into each slice)
2      register files at 60%, over the       21     7,127    1,465    31    +53.9
       east half of each slice
3      trial 2 and a route demand target     25     6,901    4,268    153   n/r
       of 0.85 in placement
4      trial 2 with 15% of M6 and M7 kept    14     6,918    2,821    18    +35.4
       back for detailed routing, not 25%
5      trial 4 with 20% of M2 to M5 kept     14     6,918    2,821    18    +35.4
       back, not 25%
=====  ====================================  =====  =======  =======  ====  =========

Moving the register files took them off the slices' ``in_`` pins, but the
crowding moved to their own west pin edges (x = 71.8 um at the first). The
demand target spread the cells and added 1,400 hold buffers, which made the
route worse, and it was taken out. Keeping back less of M6 and M7 cleared
the slices' north edges. The setting for M2 to M5 changed nothing in the
router's capacity table (M2 was still 28.8% derated), so it was taken out
too. The flow keeps trials 2 and 4.

Most of the repair buffers belong to the dispatch beat bus. Of the 7,157
buffers that repair added for slew in placement and global route in trial 3,
about 3,450 lie in the north band and drive ``u_sliceN/in_data``. Each bit is one register driving four slices
over about 330 um, and at global route it is a chain of eleven buffers.

Beat bus timing
---------------

Before repair at global route, trial 4 missed setup by 280.9 ps at
``u_slice0/in_data[216]`` (133 endpoints). Repair sized 2,311 cells and the
stage ended at +35.4 ps. A fresh session on the stage's database, timed on
its global routes at the slow corner, gives these worst paths into each
slice:

=====  =========  ============================================================
slice  setup      path
=====  =========  ============================================================
0      -3.9 ps    ``u_dispatch.slice_data[92]`` to ``u_slice0/in_data[92]``
1      +206.4 ps  ``u_dispatch.slice_data[197]`` to ``u_slice1/in_data[197]``
2      +206.0 ps  ``u_dispatch.slice_data[124]`` to ``u_slice2/in_data[124]``
3      +29.9 ps   ``u_dispatch.slice_data[117]`` to ``u_slice3/in_data[117]``
=====  =========  ============================================================

The worst path, from the report::

    407.1  407.1   clock network delay (propagated)
     92.6  499.7 v u_dispatch.slice_data[92]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     46.4  546.1 v load_slew6587/Y (BUFx2_ASAP7_75t_R)
     32.2  578.3 ^ _10316_/Y (INVx2_ASAP7_75t_R)
                   (ten more buffers, 42 to 72 ps each)
      2.0 1141.6 ^ u_slice0/in_data[92] (cdec_slice)
    145.6 1088.6   clock network delay (propagated)
     77.1 1137.7   library setup time
                   -3.9   slack (VIOLATED)

The register launches 261 ps after the slice's clock pin, as the balanced
tree wants, and 608 ps of the 734 ps data path are the buffer chain. A copy of
the beat register for each slice, placed at its pins, would take the wire out
of the cycle and most of the buffers out of the north band.

Not run
-------

Detailed routing, the ECO stage, the final report, the GDS merge, the flat
clock check (``make cdec_top-clock``) and the top's sign-off. The slice's
power grid was being changed while these trials ran, so the top must be
rebuilt on the slice's next views before its figures count.
