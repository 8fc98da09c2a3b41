Spare-cell check of the routed levels
=====================================

Both levels carry spare-cell groups in their base layers for metal-only ECOs.
The floorplan hook ``flow/spares/place.tcl`` places each level's groups from
its plan (``flow/LEVEL/spare_plan.tcl``) after the power grid, fixed and kept
from repair. A group ``spare_gNN`` holds 12 gates and a register
(``inv_0`` to ``dff_0``) with every input on the net ``spare_gNN_low`` of its
own tie-low cell, and a spare tie-high cell whose output is left open.

``scripts/spare_check.tcl`` reads a level's routed DEF and holds it to the
plan and to the level's placed DEF. ``make spare-check-cdec_slice`` and
``make spare-check-cdec_top`` (``spares.mk``) run it on a level's
``6_final.def`` and ``3_place.def`` and write the log and the group table
(``LEVEL.tsv``) under ``build/own_checks/spares/``. The check fails on any of
the following:

* a group count other than the plan's, a group without exactly the plan's
  masters and counts and its two ties, or any instance named ``spare*``
  outside the scheme;
* a spare input that is not on a net driven by one tie cell of the kit and
  by nothing else, or a spare output (the tie-high's included) with another
  pin on its net;
* a register of the level's own logic farther than the plan's reach from the
  centre of the nearest full group, in Manhattan distance. A full group has
  every cell present with the plan's master, and none of them used;
* a spare cell of the placed DEF that the routed DEF lacks, or holds with
  another master, location, orientation or status than FIXED, and a spare of
  the routed DEF that the placed one lacks;
* a missing or empty input file, a plan that gives no group, or no register
  found.

The registers are the timer's registers (flops and latches) less macros,
hardened blocks and the spares, so at the top the slices and the register
files are left out. Clock gates are not counted as registers: the timer
leaves them out, and the log gives their number. The spare registers have
their clock and data on the tie net, so the tie check also shows that none is
on a scan chain, and this is not checked a second time. The group centre is
the middle of the box around its cells.

Results
-------

We ran both targets on the rebuild with spare cells at commit dc1df60. Every
stage checksum of both levels matched that commit's files. The routed slice
and the routed top of that rebuild passed. The top's slices are the rebuilt
slice's views.

=================  =================  =================
file               slice, SHA-256     top, SHA-256
=================  =================  =================
``3_place.def``    d79045eab8a24621   d3557ae6d36d9f78
``6_final.def``    9aacc98d97690e5c   015ad707c1b7770b
=================  =================  =================

========================  ===============================  ==================================
figure                    ``cdec_slice``                   ``cdec_top``
========================  ===============================  ==================================
groups                    25 of 25, all full               14 of 14, all full
cells of each kind        as planned (350 cells)           as planned (196 cells)
tied inputs               625 of 625                       350 of 350
unconnected outputs       325 of 325                       182 of 182
registers                 8,816 (80 latches)               3,788 (57 latches)
clock gates left out      33                               10
worst distance            45.79 um to ``spare_g13``        55.62 um to ``spare_g08``
reach of the plan         78.0 um                          58.0 um
registers beyond reach    0                                0
unchanged since placed    350 of 350                       196 of 196
========================  ===============================  ==================================

The slice's log reads:

::

   tied inputs: 625 of 625
   unconnected outputs: 325 of 325
   spare registers: 25, every pin on a tie net (counted in the tied inputs), so none is on a scan chain
   full groups: 25 of 25
   registers: 8816 (80 latches), left out: 27 macros, blocks and spare registers, 33 clock gates
   worst distance: 45.79 um from mbist_signature\[42\]$_DFF_P_ to spare_g13, reach 78.0 um, 0 registers farther
   unchanged since placement: 350 of 350 placed spare cells (350 planned)
   spare check: PASS

At the top the margin is small. The worst register,
``u_tile_buf.u_ram0.u_collar.u_misr.signature[14]``, is 2.4 um inside the
reach. It is one of five registers of that macro's collar that lie more than
50 um from every group. They are placed in the 4.3 um channel between
``u_slice0`` and ``u_slice1`` (x = 113 um, y = 155 to 158 um), 11 um below the
north band. No group fits in a channel, so the nearest groups are those of
the north band (``spare_g07`` and ``spare_g08``).

Fail cases
----------

``make spare-check-fail`` edits the routed slice's DEF or its plan with each
sed script ``tests/cases/spare_def_*.sed`` and ``spare_plan_*.sed``, and
passes only if the check fails on every case with the line that the script's
first comment gives. It passed on the slice above, in 307 s. Each case
printed:

=============================  =================================================================================
case                           line
=============================  =================================================================================
``spare_def_moved``            ``FAIL spare_g07_nand2_1 moved from (47.682 28.080) N to (1.080 28.080) N``
``spare_def_resized``          ``FAIL spare_g07_buf_0 resized from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R``
``spare_def_removed``          ``FAIL spare_g07_xor2_0 of the placed DEF is removed``
``spare_def_output_used``      ``FAIL output Y of spare_g07_nand2_1 is on net out_last with 2 other pins``
``spare_def_input_untied``     ``FAIL input C of spare_g07_and4_0 is not tied (no net)``
``spare_plan_reach``           ``FAIL 585 registers are farther than 20.0 um from a full group``
``spare_plan_empty``           ``FAIL SPARE_PLAN: .../spare_plan_empty.tcl is missing or empty``
=============================  =================================================================================

The resized case also failed the mix (``spare_g07_buf_0 is BUFx3_ASAP7_75t_R,
the plan's master is BUFx2_ASAP7_75t_R``), and the removed case the count
(``spare_g07_xor2_0 is missing``). The fail cases were run on the slice only.

Not checked
-----------

The DEF holds no dont-touch flag, so the check cannot see it. It compares the
routed level with the placed DEF, so a spare moved or resized between the
floorplan and the end of placement would be seen only by the mix against the
plan, and not by its location. The make targets are not yet steps of
``make signoff``.
