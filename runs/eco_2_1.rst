Release 2.1 ECO of the top: the IDCODE version on spare cells
==============================================================

Release 2.1 gives its silicon a version of its own. The version field of
``IDCODE`` (bits 31:28) goes from 0x1 to 0x2, so the block reads 0x2CDEC001
where releases 1.0, 1.1 and 2.0 read 0x1CDEC001. The change is a patch to
the TAP's RTL (``eco/idcode_version.patch``), and it is built as a
metal-only ECO on release 2.0's routed top with the top's spare cells alone
(``make cdec_top_eco-layout``). It is the first use of the spare-cell base
that release 2.0 placed (specification, section "Spare cells").

How the stage works
-------------------

The patched RTL is synthesized with the top's settings, and
``scripts/eco_spares.py`` compares that netlist with 2.0's routed database
register by register, with the signatures and random patterns of release
1.1's stage. Synthesis builds 599 register inputs anew, and 597 of them give
2.0's values on all 16,384 patterns. Two changed, as expected, because 0x1
and 0x2 differ in two bits. The value that Capture-DR loads into
``u_tap.dr_shift[28]`` goes from 1 to 0 and the one into ``dr_shift[29]``
from 0 to 1, while ``IDCODE`` is the instruction.

Release 1.1's method would now add 5 gates (an OA332, an OA331, an AO21 and
two inverters) and remove 4, since it rebuilds the synthesized cone down to
the first nets that the database has. The spare-cell stage instead keeps the
old next-state net of each register and joins it with a term of nets that the
database already carries. Where the new function only adds ones it uses an
OR, where it only removes ones an AND, and an XOR otherwise. The term is one
existing net, or one gate of the group's kinds on two of them, searched in
the register's fan-in and among the nets equal to the synthesis' own. Under
an OR, an AND2 term folds into one AO22 whose second pair of inputs both
take the old net. The plan is simulated on a second set of random patterns
against the synthesis before any edit, and the sign-off's equivalence check
proves the result against the patched RTL's synthesis.

==============================  ======================================================  ==============
register input                  new function                                            spare (group)
==============================  ======================================================  ==============
``u_tap.dr_shift[28]/D``        ``_07441_`` AND ``_07399_``                             AND2 (g07)
``u_tap.dr_shift[29]/D``        (``_07324_`` AND ``_07349_``) OR ``_07443_``             AO22 (g07)
==============================  ======================================================  ==============

``_07441_`` and ``_07443_`` are 2.0's next-state nets of the two registers.
``_07324_`` and ``_07349_`` are AND2 outputs of the TAP's decode and
``_07399_`` is an OR2 output. On the patterns, the AND of the first two is
high in 59 of 16,384 (about one in 256, the Capture-DR state with the
``IDCODE`` instruction), and ``_07399_`` is exactly its complement.

Spares and routing
------------------

Both cells come from group ``spare_g07``, the nearest full group to both
registers, 10.3 um from ``dr_shift[28]`` and 12.1 um from ``dr_shift[29]``
(reach 58 um). The stage clears the spares' do-not-touch flag, moves their
inputs off the group's tie net, connects them and their outputs, and moves
the two registers' D pins to the new nets. No cell is added, removed, resized
or moved, and fill stays as it was. No gate of 2.0 is left without a
function, since the old next-state nets now feed the spares.

Only the eight touched nets lose their wires and are routed again: the five
nets of 2.0 that gain or lose a pin, the tie net ``spare_g07_low`` and the
two new outputs. The first try let the router take any layer, and ``_07441_`` came back on M6, so the change drew on M1 to M6. Two
of the decode nets that the change reuses already ran on M5, so the stage's
global-route guides now stop at M5. A top layer of M5 on the detailed router
instead marked 24,000 shapes of untouched nets after its first pass, and
that run was stopped. With the guides alone, the router left 0 markers after
its first pass, and ``scripts/eco_layers.py`` reads the rerouted nets'
layers from both DEFs:

======================  ===================================  ===================================
net                     2.0                                  2.1
======================  ===================================  ===================================
``_07324_``             M1 to M5                             M1 to M5
``_07349_``             M1 to M5                             M1 to M5
``_07399_``             M1 to M3                             M1 to M5
``_07441_``             M1 to M4                             M1 to M5
``_07443_``             M1 to M4                             M1 to M5
``spare_g07_low``       M1 to M3                             M1 to M3
``eco_net_1``                                                M1 to M3
``eco_net_2``                                                M1 to M4
======================  ===================================  ===================================

The change therefore needs new masks for M1 to M5 and V1 to V4, nine in all.
The ECO's sign-off configuration keeps V5 to V9 and M6 to M9 under
``[frozen]`` ``layers``, with the base layers, placement, clock tree, ports,
pins and outline of 2.0's final DEF, so that a wire on any other layer fails
it.

Before and after
----------------

From the top's recorded sign-off figures (2.0 from the development build's
top sign-off, which equals its release run's, and 2.1 from the ECO's second
sign-off run, 23:21 to 00:11, both with their slices' views):

========================  ==============  ==============
figure                    2.0             2.1
========================  ==============  ==============
worst setup (SS)          +164.880 ps     +164.877 ps
worst hold (FF)           +10.458 ps      +10.458 ps
power at the workload     182.32 mW       182.32 mW
static drop (worse rail)  1.66%           1.66%
cell area                 2,581.1 um2     2,581.1 um2
wire length               256,914 um      257,005 um
timed endpoints           49,559          49,559
synthesized cells         8,503           8,627
cells added, removed      (start)         0, 0
nets rerouted             (start)         8
========================  ==============  ==============

The synthesized cells count the patched RTL's synthesis, which serves the
equivalence check and the plan only. The layout keeps 2.0's cells. The two
spare gates sit on ``tck`` paths, which the stage's own timing on extracted
wires gives 19.29 ns of setup slack and 49.3 ps of hold slack at the least
(paths through each used spare, flow's timer), so no worst path moves. The flat timing, clock, MBIST, scan and stuck-at figures of the
2.1 top are in the run record of its own checks.

The first sign-off run
----------------------

The first whole sign-off run of the ECO'd top (22:02 to 23:12, with
``--record``) passed every check but one goal. ``cells_added`` read 1 where
the target is 0. In that run the AO22's fourth input took the group's
tie-high cell, whose output was open in 2.0. The sign-off counts only cells
with a connected pin, so the tie-high counted as added, although its
``base_layers`` and ``placement`` items passed with 0 changes (it stands in
2.0's base layers at the same place). The AO22's fourth input now takes the
old next-state net, as its third does. That gives the same function, leaves
the tie-high free and touches one net less (8 rerouted nets in place of 9).

.. image:: cdec_top_eco_detail.png
   :alt: The TAP's corner of the 2.1 top, the two used spares outlined in red
