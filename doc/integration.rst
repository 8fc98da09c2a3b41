Lakelet-CDEC integration notes
==============================

Lakelet-CDEC is handed to the chip as one hardened block, ``cdec_top``, which
holds four hardened copies of the partition ``cdec_slice``. The chip places 16
blocks, one per memory partition. Each block has one core clock, one TAP, 16
scan chains and memory BIST on its twelve SRAMs. What the block does, and its
budgets, are in the *Lakelet-CDEC specification*. What is seen at its pins is
in the *Lakelet-CDEC interface*. These notes add what the chip team needs to
place, clock, reset, power and test it.

Both levels are routed on the 53% slice outline and pass the whole sign-off.
Every figure below names the run that measured it, using the short names of
this table.

======================  ===============================================================  ==============================
run                     what it is                                                       record
======================  ===============================================================  ==============================
slice sign-off 53%      the slice's whole sign-off run on the 53% outline, SIGNOFF PASS  ``runs/signoff.csv``,
                                                                                         ``runs/outline_53.rst``
top sign-off 5          the top's fifth whole sign-off run, on the 53% slices, SIGNOFF   ``runs/signoff.csv``,
                        PASS                                                             ``runs/outline_53.rst``
flat clock              ``make cdec_top-clock`` on both levels' routed netlists and      ``runs/outline_53.rst``
                        parasitics, the layouts of the two runs above
slice clock             ``make cdec_slice-clock`` on the routed slice of slice           ``runs/outline_53.rst``
                        sign-off 53%
flat timing             the check of ``make flat-timing-cdec_top`` on the netlists and   ``runs/release.rst``
                        parasitics of the two sign-off runs
chain trace             ``scripts/chain_description.py`` on the routed netlists of the   ``runs/handoff.rst``
                        two sign-off runs, against the flow's chain reports
rebuild                 both levels of release 2.0 built from RTL to GDS with their      ``runs/spare_check.rst``
                        spare cells at commit dc1df60 (the top placed again later)
release run 2.0         ``make signoff`` in a clean checkout of commit 75f0669, which    ``runs/release_2_0.rst``
                        signed off release 2.0, and ``make handoff handoff-readback``
                        there
spare check             ``make spare-check-cdec_slice spare-check-cdec_top`` on the      ``runs/spare_check.rst``
                        routed levels of the rebuild
rebuild scan shift      ``make scan-shift-cdec_slice scan-shift-cdec_top`` on the        none
                        placed levels of the rebuild
ECO sign-off 2.1        the whole sign-off run of release 2.1's ECO'd top                ``runs/eco_2_1.rst``
                        (``cdec_top-eco``), SIGNOFF PASS
hand-off 2.1            ``make -j 4 handoff handoff-readback`` on release 2.0's slice    ``runs/handoff.rst``
                        and the ECO'd top of ECO sign-off 2.1, in the development build
spare check 2.1         ``make spare-check-cdec_top-eco`` on the ECO'd top of ECO        ``runs/eco_2_1.rst``
                        sign-off 2.1
release run 2.1         ``make signoff`` in a clean checkout of commit 5592783, which    ``runs/release_2_1.rst``
                        signed off release 2.1, and ``make handoff handoff-readback``
                        there; 33 of its 46 views equal hand-off 2.1's by SHA-256, the
                        SPEF differ in the date line, the slice's SDC in the order of
                        the SRAM derate commands
speed-grade study       ``make speed-grade-study`` on release 2.0's routed levels at     *Speed grade 1.2 GHz: release
                        833 ps: the grade's timing, power and drop, and flat timing      2.0's layouts at 833 ps*
======================  ===============================================================  ==============================

The release run (``make signoff`` in a clean checkout, ``runs/release.rst``)
rebuilt the same layouts, file for file, and its sign-off runs and own checks
gave the same figures as the runs above.

Release 3.0 and the 1.2 GHz grade
---------------------------------

Release 3.0 is in development on main. It is a new base of both levels and
adds a 1.2 GHz speed grade (833 ps) beside the base product at 1.06 GHz
(specification, section "Speed grades"). Main's layouts of both levels are
signed off at 1.06 GHz, with every one of the project's own steps passing
(run record *Main's layout with the list load's fixed ready cycle*). The
grade is not. Against release 2.x, main changes three things that the chip
sees:

- A slice's list load makes its bank ready in the same cycle whether or not
  a color-list write delayed one of its reads. A ROP stream whose ready is
  held high then carries its tiles 32 cycles apart at full rate with no idle
  beat between them, whatever gaps the input had before. Release 2.x could
  lose a beat cycle there at each such write. Nothing else of the port timing
  changes, and the latency from L2 to the first sample is that of 2.x.
- Test-Logic-Reset clears the MBIST result copy, so a TAP reset by ``tms``
  alone reads ``MBIST_RESULT`` as 0, as ``trst_n`` does.
- ``test_mode`` is timed at 0 in the MBIST and TAP modes. MBIST runs with it
  low, as before.

For the chip, the grade changes the following, and nothing else:

- ``clk`` runs at 833 ps in functional operation, in scan capture, in MBIST
  and in the TAP mode. Shift stays at 10 ns and ``tck`` at 20 ns, so the
  tester's shift and TAP timing are the same in both grades.
- The port budgets stay in picoseconds (425 ps on the L2 side, 380 ps on the
  ROP side, counted from the mean clock arrival at the block's port
  registers), so the neighbours' budgets do not change. The clock limits of
  600 ps insertion and 100 ps skew stay.
- The hand-off views of a grade are the same layout's GDS, LEF, netlists and
  SPEF, with Liberty and SDC written at that grade's period.
- Both grades read ``IDCODE`` 0x3CDEC001 and take one stuck-at pattern set.
  The grade of a die comes from its speed sort (*Lakelet-CDEC scan and memory
  BIST*, section "Identifying the release").
- The block decodes 150 million tiles a second at the grade, 132.5 million at
  the base product. An MBIST run takes 1,296 ``clk`` cycles, 1.08 us at
  833 ps.
- Power grows with the clock rate. On release 2.0's layouts the block drew
  198.3 mW at 833 ps against 182.3 mW at 943 ps over the top-level
  testbench's workload (run record *Speed grade 1.2 GHz: release 2.0's
  layouts at 833 ps*). The drop limits (2.0% at the top, 0.4% in a slice) hold
  at the grade's own power.

Release 2.1
-----------

Release 2.1 is release 2.0 with one change at the top: the version field of
``IDCODE`` (bits 31:28) reads 0x2. A block of release 2.1 therefore reads
``IDCODE`` **0x2CDEC001**, where releases 1.0, 1.1 and 2.0 read 0x1CDEC001
(*Lakelet-CDEC interface*, section "TAP"). A tester reads it to pick the
pattern set of the release (*Lakelet-CDEC scan and memory BIST*, section
"Identifying the release"). The change was made as a metal-only ECO on release
2.0's routed top with two spare cells of group ``spare_g07``. No cell was
added, removed, resized or moved, 8 nets were routed again, and only M1 to M5
and the vias V1 to V4 changed (run record *Release 2.1 ECO of the top*). The
slices are release 2.0's.

We compared the views of hand-off 2.1 with the hand-off views of release run
2.0 (``RELEASE_2_0`` below) by::

    python3 scripts/view_compare.py RELEASE_2_0/cdec_top build/handoff/cdec_top cdec_top
    python3 scripts/view_compare.py RELEASE_2_0/cdec_slice build/handoff/cdec_slice cdec_slice

==================  =============================================================================
view                release 2.1 against release 2.0
==================  =============================================================================
slice views         release 2.0's, byte for byte, apart from the SPEF's date line and the order
                    of two derate commands in ``capture_FF.sdc``
top LEF             the same file, byte for byte, so the same outline, pins and layers
top chain tables    the same files, byte for byte
top netlists        the two registers of ``IDCODE`` bits 28 and 29 (``u_tap.dr_shift[28]`` and
                    ``[29]``) take their D input from ``spare_g07_and2_0`` and
                    ``spare_g07_ao22_0``, whose inputs leave the tie net ``spare_g07_low``,
                    and two nets are new (``eco_net_1``, ``eco_net_2``). 8 lines of 2.0's
                    netlist are replaced by 12
top DEF, GDS,       the same 115,444 components at the same places, with the 8 nets routed
database            again (162 lines of 2.0's DEF are replaced by 234)
top SPEF            from the ECO's own sign-off run. The nets are numbered again, so most
                    lines differ
top Liberty         the same 1,335 pins and 1,624 arcs in each corner. No clock-to-output arc
                    moved, and no table's mean moved by more than 0.33 ps (slow), 0.22 ps
                    (typical) or 0.14 ps (fast), most on ``trst_n`` and ``scan_en``
top SDC             the same commands and values in every mode and corner, except 6 port
                    delays (4 input, 2 output) that count from another reference register
==================  =============================================================================

The reference register is the one nearest the mean clock arrival at the port
registers. In every mode, ECO sign-off 2.1 read the worst setup at SS and hold
at FF of the development build's sign-off of release 2.0's top to within
0.003 ps (setup +164.877 ps, hold +10.458 ps), and hand-off 2.1 read them back
within 0.001 ps.

Spares left after release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO used 2 of the top's 224 spare cells, both in ``spare_g07``, which is
now partial. The slices' spares are all free, as in the table of "Spare cells"
below.

======================  =====================  ===================================================
spare                   new output net         inputs (register it drives)
======================  =====================  ===================================================
``spare_g07_and2_0``    ``eco_net_1``          ``_07441_``, ``_07399_`` (``u_tap.dr_shift[28]``)
``spare_g07_ao22_0``    ``eco_net_2``          ``_07324_``, ``_07349_``, ``_07443_`` on B1 and B2
                                               (``u_tap.dr_shift[29]``)
======================  =====================  ===================================================

The table below gives the free cells of each group of the top after 2.1,
generated by ``scripts/spare_table.py`` from spare check 2.1, which passed
(``python3 scripts/spare_table.py build/own_checks/spares/cdec_top-eco.tsv``
after ``make spare-check-cdec_top-eco``). The script marks a group partial
where it has fewer free cells of a kind than the fullest group.
``spare_g07``'s AND2 and AO22 are used and its other 12 cells are free, with
their inputs still on ``spare_g07_low``.

``cdec_top-eco``: 16 groups (1 partial), 222 free cells

=======================  =======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====
group                    x (um)   y (um)   row  inv  nand2  nor2  and2  or2  and4  xor2  ao22  buf  dff  tielo  tiehi
=======================  =======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====
``spare_g00``            36.315   11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g01``            106.731  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g02``            177.147  11.205   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g03``            247.563  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g04``            317.979  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g05``            388.395  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g06``            22.221   190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g07`` (partial)  60.885   190.755  N    2    2      1     0     1    1     1     0     1    1    1      1
``spare_g08``            106.731  191.025  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g09``            148.959  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g10``            191.187  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g11``            233.469  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g12``            267.813  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g13``            317.979  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g14``            360.207  191.025  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g15``            402.435  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
=======================  =======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====

Spare check 2.1 found 15 of 16 groups full, every unused input on its tie
net, every unused output open and all 224 spare cells where placement left
them. Counted to the full groups alone, the worst register lies 60.16 um from
one (``scan_lockup_2_7`` to ``spare_g08``), beyond the top's reach of 58 um.
Four registers lie beyond it, all near the TAP (``scan_lockup_2_7``,
``u_tap.dr_shift[23]`` and ``u_tap_results.signature_copy[7]`` and ``[9]``),
and each lies within 23.22 um of ``spare_g07``. A later fix there takes its
cells from the 12 that ``spare_g07`` has left, or from a full group beyond
the reach, which costs setup margin.

Release 2.0
-----------

Release 2.0 rebuilds both levels from RTL with two changes. The hold of
``ERROR_COUNT`` at 255, which release 1.1 made as an ECO on the routed top, is
now in the RTL (*Lakelet-CDEC specification*, section "Framing and errors").
Both levels also carry groups of spare cells in their base layers, so that a
later fix can be made in metal alone (see "Spare cells" below). The ports, the
function and the IDCODE (0x1CDEC001) are those of release 1.1, so software
can't tell the two releases apart by the IDCODE. What differs in the 2.0
views is listed below.

==================  =============================================================================
view                release 2.0 against release 1.1
==================  =============================================================================
outlines            the same die and core at both levels, and the slices at the same places in
                    the top (specification, section "Floorplan")
pins, in the LEF    the same names, edges, layers and regions, set by the same pin scripts. The
and DEF             pin placer places the pins again on every new placement, so most of them
                    move along their edge. In the rebuild, 1,292 of the top's 1,335 pins sat
                    elsewhere than in release 1.1, by up to 111.7 um, and 536 of the slice's
                    609 signal pins, by up to 44.3 um. The places of release 2.0 are those of
                    its own LEF
GDS, DEF,           a new layout of both levels, placed and routed again with the spare cells
database, SPEF
netlists            the hold term in the ingress, and the spare cells: groups of 14 cells, 25 in
                    each slice and as many at the top as its plan gives, named ``spare_*``,
                    with every input on the group's tie-low net and every output open. They
                    are FIXED in the DEF, and the floorplan hook marks them dont_touch in the
                    database (the DEF has no such flag)
chain tables        new files. In the rebuild the chains kept their lengths and polarities (16
                    of 2,408 to 2,409 flops at the top, 4 of 2,184 in a slice), but the levels
                    were stitched again on the new placement. 1,114 of a slice's 8,736 flops
                    and 6,034 of the block's 38,539 were in another chain, and the lockup
                    latches were 80 in each slice and 57 in the top's own logic, 377 in all
                    (79, 56 and 372 in release 1.1). No spare register is on a chain
==================  =============================================================================

The chain figures come from the rebuild scan shift run and from the model of
the slice's stuck-at run on the rebuild's routed netlist, which found the same
4 chains of 2,184 scan flops (*Lakelet-CDEC scan and memory BIST*). The pin
and chain order figures compare the rebuild's routed DEFs and the rebuild scan
shift run's chain tables, pin by pin and flop by flop, with the DEFs and chain
tables of release 1.1's hand-off views. Release 2.0's own hand-off views, and
the figures taken from them, come from ``make handoff`` on release 2.0's
build. Figures of the later sections that name a sign-off run are those of
release 1.0's layouts and of release 1.1's ECO'd top, not of release 2.0's.

Liberty and SDC views
~~~~~~~~~~~~~~~~~~~~~

``scripts/view_compare.py`` compares each level's Liberty views and SDC files
of release 2.0 with release 1.1's. The 2.0 views here are those of ``make
handoff`` on the layouts of the release run (runs/release_2_0.rst); release
1.1's are those of its release checkout at 111f73c. Both levels keep every
pin, direction and timing arc: 609 pins and 889 arcs in the slice's views,
1,335 pins and 1,624 arcs in the top's, each arc of the same kind on the same
pins. The delays and checks moved with the new layouts. By the mean of each
table, in ps, 2.0 minus 1.1 at the slow corner:

=====  =========================  ======  ======  ======  ==================================
level  arcs                       median  least   most    most at
=====  =========================  ======  ======  ======  ==================================
slice  clock to output (650)      -3.2    -37.3   +77.7   ``mbist_signature[31]``
slice  setup (278)                +1.1    -29.8   +60.2   ``rst_n``
slice  hold (278)                 +0.6    -38.2   +29.7   ``in_data[2]``
slice  clock insertion, max (1)   +2.7    +2.7    +2.7    ``clk``
top    clock to output (2,066)    -24.2   -94.6   +50.9   ``rop3_data[187]``
top    setup (282)                -13.6   -467.8  +362.9  ``scan_in[15]``
top    hold (281)                 +17.4   -317.9  +427.3  ``scan_in[14]``
top    clock insertion, max (3)   +10.3   -3.8    +14.1   ``tck``
=====  =========================  ======  ======  ======  ==================================

The rows are the rising tables (``cell_rise``, ``rise_constraint``).
The medians show the views of 2.0 a few ps different in the slice and up to
about 25 ps faster at the top's outputs; the largest moves at the top are on
the ``scan_in`` pins, whose chains were stitched again on the new placement,
which we did not trace further. A table's mean stands for the whole table,
and the two releases' tables may have other index points, so these are
guides and not point-by-point differences. The SDC files of each mode and
corner have the same commands and values in both releases, except the
register that the port budgets count from (``-reference_pin``), the register
nearest the mean clock arrival, which the new layouts changed at both
levels. The slice's flow views, which the top reads, now keep the setup arcs
on ``scan_in`` that the hand-off views already had.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change at the top: ``ERROR_COUNT`` holds
at 255 until the core reset instead of wrapping to 0 (*Lakelet-CDEC
specification*, section "Framing and errors"). It was made as an ECO on
release 1.0's routed top, and the slices are those of release 1.0. The IDCODE
is unchanged, so software can't tell the two releases apart by it. What
differs in the 1.1 views is listed below, and everything else in these notes
holds for both releases.

==================  =============================================================================
view                release 1.1 against release 1.0
==================  =============================================================================
slice views         unchanged, release 1.0's
top GDS, DEF,       10 cells added and 3 removed beside the first tile-buffer register file, 11
database            filler cells replaced and 35 nets routed again (``runs/eco.rst``); outline,
                    pins, pin order, clock tree and the place of every other cell are release
                    1.0's, as sign-off's frozen check found
top netlists        the ECO'd netlist, with the new cells named ``eco_1`` to ``eco_10``
top SPEF            from the ECO'd top's own sign-off run
top LEF             the same file, byte for byte
top Liberty         the same 1,624 arcs in each corner; 380 of them move, by at most 1.32 ps
                    (slow), 0.73 ps (typical) and 0.50 ps (fast), most on ``scan_out[7]`` and
                    the ``l2_data`` inputs
top SDC             the same constraints and delays in every mode and corner, counted from
                    another reference register (the one nearest the mean clock arrival)
chain tables        the same files, byte for byte
==================  =============================================================================

The comparison is of the views that ``make handoff`` built from release 1.0's
top and from the ECO'd top, each with its own sign-off run, in the release
1.1 run's checkout and in the working build on the same layouts
(``runs/handoff.rst``).

Outline and pins
----------------

The top is 2:1, long side east to west, with the four slices side by side in
its middle band. Utilization counts cells, taps and macros over the core, and
at the top it includes the slices and the tile-buffer macros.

=====  ==================  ==================  ===========  ==================
level  die (um)            core (um)           utilization  run
=====  ==================  ==================  ===========  ==================
slice  99.144 x 147.69     96.984 x 145.53     53.1%        slice sign-off 53%
top    424.656 x 213.30    422.496 x 211.14    70.0%        top sign-off 5
=====  ==================  ==================  ===========  ==================

The pins of the top are on three edges, as placed in the routed DEF of top
sign-off 5 (release 1.0 and 1.1). Positions are pin centres, measured from the
die's south-west corner. The east edge has no pins. Release 2.0's pins lie on
the same edges and layers, within the same regions, at the places that its
own LEF gives (see "Release 2.0" above).

=====  ======================================================  =====  ==============================
edge   pins                                                    layer  span along the edge (um)
=====  ======================================================  =====  ==============================
north  ``clk``, ``rst_n``                                      M7     208.4 to 208.5
north  ``l2_data``, ``l2_valid``, ``l2_ready``, ``l2_last``    M7     63.8 to 379.0
south  ``rop0_*``                                              M7     36.8 to 110.5
south  ``rop1_*``                                              M7     139.9 to 214.2
south  ``rop2_*``                                              M7     244.0 to 316.9
south  ``rop3_*``                                              M7     347.4 to 421.4
west   ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``          M6     178.4 to 199.3
west   ``scan_en``, ``scan_in``, ``scan_out``                  M6     10.6 to 127.9
=====  ======================================================  =====  ==============================

Layers
------

==========  ===============  ==========================================  ==================
level       signal routing   supply                                      run
==========  ===============  ==========================================  ==================
slice       M2 to M5         M1 and M2 rails, M5 straps, which are the    slice sign-off 53%
                             slice's supply pins
top         M2 to M7         M6 and M7 straps, M8 and M9 carry power     top sign-off 5
                             only and take the bumps
==========  ===============  ==========================================  ==================

The routing check of each run found no signal net above the level's top
signal layer. The chip cannot route over the block, because the abstract
obstructs M1 to M7 and M8 and M9 hold the block's supply grid.

Clocks
------

``clk`` (943 ps, 1.06 GHz) and ``tck`` (20 ns) are the only clocks. They are
asynchronous to each other, and the block needs no phase relation between
them. The block has no clock generator or clock controller of its own. In
``shift`` the tester gives ``clk`` at 10 ns. In ``capture`` the launch and
capture pulses come at speed from the chip's clock controller.

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is
budgeted at most 600 ps with at most 100 ps of skew (specification, section
"Clock latency"). The flat figures below are read with the port's driving cell
and the 5% late derate, over all 38,567 flop and SRAM clock pins of the block,
slices included. The 372 lockup latches are not counted.

======================================================  ========  ========  =========  ==============
figure                                                  slow      fast      limit      run
======================================================  ========  ========  =========  ==============
insertion delay, ``clk`` pin to the latest sink         420.6 ps  247.8 ps  600 ps     flat clock
skew over all sinks                                     43.1 ps   30.0 ps   100 ps     flat clock
trunk to the four slice clock pins                      109.5 ps  67.6 ps   220 ps     flat clock
spread of the trunk at the four slice pins              3.6 ps    1.9 ps    20 ps      flat clock
insertion inside a slice                                249.4 ps  149.9 ps  270 ps     slice clock
mean ``clk`` arrival at the top's port registers        370.3 ps  217.1 ps             top sign-off 5
skew at the top's ``clk`` port registers                20.0 ps   11.5 ps   47.15 ps   top sign-off 5
mean ``tck`` arrival at the TAP's port registers        96.4 ps   54.3 ps              top sign-off 5
======================================================  ========  ========  =========  ==============

The latest sink at both corners is an ingress flop (``u_ingress.write_data``).
The latest tile-buffer SRAM clock pin arrives 0.3 ps earlier at the slow
corner (420.3 ps) and 0.1 ps earlier at the fast one. Its arrival rests on the
macro's typical-only pin model and is an estimate. The limits of 220 ps and
20 ps for the trunk and 270 ps for the slice are the plan's split of the
600 ps. The port budgets of the specification, section "Port budgets", count
from the mean arrival at the port registers, so the chip balances the L2 and
ROP neighbours to 370.3 ps at the slow corner and adds their own delays to it.

Resets
------

``rst_n`` may be asserted at any time, asynchronously, and must stay low for
at least 16 ``clk`` cycles with ``clk`` running, since the functional flops
reset synchronously. ``trst_n`` must stay low for at least 2 ``tck`` cycles.
What each reset does alone is in the specification, section "Resets".

===========  ==============  ==============================================================  ==============
reset        minimum length  tested                                                          run
===========  ==============  ==============================================================  ==============
``rst_n``    16 ``clk``      exactly 16 cycles, alone and in mid-traffic at random ``clk``   top sign-off 5
             cycles          phases, with a transfer in the first cycle after it, on the
                             routed netlists from four start states
``trst_n``   2 ``tck``       40.5 ns (2 cycles and 0.5 ns) from a random ``tck`` phase, on   top sign-off 5
             cycles          the routed netlists from four start states
===========  ==============  ==============================================================  ==============

The release of ``rst_n`` at the synchronizer's asynchronously cleared flops
has 839.6 ps of recovery slack at the slow corner in top sign-off 5.

``trst_n`` must be asserted at power-up, before ``rst_n`` is released, or the
TAP taken to Test-Logic-Reset with five ``tck`` cycles of ``tms`` high. The
``test_mode`` register sits in the TAP, and until the TAP is reset it may be
set, which would bypass the reset synchronizer and mask the SRAMs' read data.
A core reset is also needed after every MBIST run before traffic, because the
memories then hold test data.

Test modes
----------

============  ==========================================================================
mode          how to enter it
============  ==========================================================================
``func``      TAP reset as above (``test_mode`` = 0), ``scan_en`` = 0, then a core reset
``shift``     load ``TEST_MODE`` with 1 through the TAP, hold ``rst_n`` high, set
              ``scan_en`` = 1 and give ``clk`` at 10 ns
``capture``   keep ``test_mode`` = 1 and ``rst_n`` high, set ``scan_en`` = 0, and give
              the at-speed pulses
``mbist``     ``test_mode`` = 0, core out of reset, ``clk`` at speed, then the MBIST
              sequence below
``tap``       any TAP access while ``clk`` runs at speed
============  ==========================================================================

``test_mode`` is a ``tck`` register and stays as loaded while ``tck`` stops,
until ``trst_n`` or Test-Logic-Reset clears it. In ``test_mode`` the tester
drives the core reset straight from ``rst_n``, so reset can be tested as a
scan input.

Every mode closes at the slow and fast corners.

======================  ===========  ==========  ==================
timing                  worst setup  worst hold  run
======================  ===========  ==========  ==================
top                     127.4 ps     11.2 ps     top sign-off 5
slice                   9.3 ps       5.9 ps      slice sign-off 53%
flat, both levels       64.4 ps      8.1 ps      flat timing
======================  ===========  ==========  ==================

The worst flat setup is in ``capture`` at the slow corner and the worst flat
hold at the fast corner.

Scan chains
-----------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain i passes
chain i mod 4 of slice i / 4 and then a segment of the top level's own flops. The
chain structure, the lockup latches, the flops left out of the chains and the
balance target are in the specification, section "Scan". For pattern
generation note that:

- every scan flop drives the chain from its QN output, so the data inverts at
  each flop;
- SRAM read data reads as zero in ``test_mode``, so the SRAMs are not observed
  by scan and are tested by MBIST;
- the TAP is not scanned and keeps ``test_mode`` set through shift and
  capture;
- the spare registers (25 in each slice and one in each of the top's groups)
  are on no chain, and their clock and data are tied low.

==============================  ==================================  ==================
figure                          measured                            run
==============================  ==================================  ==================
chains of the block             16 of 2,408 to 2,409 flops          rebuild scan shift
chains of a slice               4 of 2,184 flops                    rebuild scan shift
lockup latches                  80 in each slice, 57 in the top's   rebuild scan shift
                                own logic, 377 in all
==============================  ==================================  ==================

The chain tables of the hand-off give the order of the flops in each chain,
traced from the routed netlist. Each chain's length, latches and polarity, and
the MBIST program, are given for test engineering in *Lakelet-CDEC scan and
memory BIST*.

Spare cells
-----------

Both levels of release 2.0 carry groups of spare cells for metal-only ECOs.
The mix of a group, the number of groups and their spacing are derived in the
specification, section "Spare cells". A group is one run of 14 RVT cells in
one row: two ``INVx1``, two ``NAND2x1``, and one each of ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AND4x1``, ``XOR2x1``, ``AO22x1``, ``BUFx2``,
``DFFHQNx1``, ``TIELOx1`` and ``TIEHIx1``. The cells are named
``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_1``), with
``spare_gNN_tielo`` and ``spare_gNN_tiehi``, and the groups are numbered from
the south-west corner, row by row. Every input of a group, the register's
clock and data included, is on the net ``spare_gNN_low`` of the group's
tie-low cell, and every output is open. The spare register has no reset and
is on no scan chain.

To use spares in a metal-only ECO, take a full group near the logic to be
mended, within the reach that the specification gives for the level, and find
its cells by name (``spare_gNN_*``). Disconnect each input
that the fix uses from ``spare_gNN_low`` and connect it to its new net, then
connect the output. Inputs that the fix leaves unused stay on the tie net.
Because the register's clock is tied, a fix that uses the register must
move its ``CLK`` from ``spare_gNN_low`` to the nearest leaf net of the
``clk`` tree, which adds one load to a leaf of about 20. The tie-high cell
``spare_gNN_tiehi`` is a spare constant one. Every spare cell is fixed, so
the change is made in metal and vias alone. Note that a fix inside the slice
changes the slice's layout, and so all four instances.

The tables below are generated by ``scripts/spare_table.py`` from the group
tables of the spare check in release run 2.0, both of which passed. ``x`` and ``y`` give the centre of a group, in um from the south-west
corner of the level's die, and ``row`` the orientation of its row. The slices are
placed unrotated in the top, with their origins at x = 11.904, 115.344,
218.832 and 322.272 um and y = 21.888 um, so ``spare_g13`` of ``u_slice2``
lies at (287.439, 80.343) um in the block. The script refuses a level whose
spare check did not pass. After a rebuild the tables of both levels are
generated again by the commands below, and their output replaces the tables
here::

    make spare-check-cdec_slice spare-check-cdec_top
    python3 scripts/spare_table.py build/own_checks/spares/cdec_slice.tsv \
      build/own_checks/spares/cdec_top.tsv

``cdec_slice``: 25 groups, 350 cells

=============  ======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====
group          x (um)  y (um)   row  inv  nand2  nor2  and2  or2  and4  xor2  ao22  buf  dff  tielo  tiehi
=============  ======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====
``spare_g00``  10.773  10.125   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g01``  30.159  10.125   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g02``  49.599  10.395   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g03``  68.985  10.125   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g04``  88.371  10.125   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g05``  10.773  28.485   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g06``  30.159  28.485   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g07``  49.599  28.215   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g08``  68.985  28.485   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g09``  88.371  28.485   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g10``  10.233  48.465   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g11``  28.593  48.465   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g12``  46.899  48.465   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g13``  68.607  58.455   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g14``  10.233  70.605   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g15``  28.593  70.605   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g16``  46.899  70.605   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g17``  10.233  92.745   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g18``  28.593  92.745   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g19``  46.899  92.745   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g20``  10.233  114.885  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g21``  28.593  114.885  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g22``  46.899  114.885  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g23``  25.353  136.485  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g24``  73.845  136.485  FS   2    2      1     1     1    1     1     1     1    1    1      1
=============  ======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====

``cdec_top``: 16 groups, 224 cells

=============  =======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====
group          x (um)   y (um)   row  inv  nand2  nor2  and2  or2  and4  xor2  ao22  buf  dff  tielo  tiehi
=============  =======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====
``spare_g00``  36.315   11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g01``  106.731  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g02``  177.147  11.205   FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g03``  247.563  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g04``  317.979  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g05``  388.395  11.475   N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g06``  22.221   190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g07``  60.885   190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g08``  106.731  191.025  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g09``  148.959  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g10``  191.187  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g11``  233.469  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g12``  267.813  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g13``  317.979  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
``spare_g14``  360.207  191.025  FS   2    2      1     1     1    1     1     1     1    1    1      1
``spare_g15``  402.435  190.755  N    2    2      1     1     1    1     1     1     1    1    1      1
=============  =======  =======  ===  ===  =====  ====  ====  ===  ====  ====  ====  ===  ===  =====  =====

Memory BIST
-----------

The macros, their indices and their good signatures are listed in the
specification, section "Memory BIST", and the TAP registers in the interface,
section "TAP". A run goes as follows:

#. Keep ``test_mode`` low and the core out of reset, with ``clk`` at speed.
#. Load the instruction ``MBIST_START`` and shift a 1 through Update-DR.
#. Wait in Run-Test/Idle. The run takes 1,296 ``clk`` cycles after it starts,
   and the start and the result each cross a synchronizer, so at 50 MHz
   ``tck`` and 1.06 GHz ``clk`` done can read as 1 after about 66 ``tck``
   cycles. Read ``MBIST_RESULT`` until bit 0 is 1.
#. For each macro m from 0 to 11, load ``MBIST_SELECT`` with m and read
   ``MBIST_RESULT``. A good block reads done, all twelve pass flags set and
   the good signature of macro m.
#. Assert ``rst_n`` before traffic.

On the routed netlists of top sign-off 5 the run passes with all twelve
signatures equal to the reference model's, and runs with stuck macros fail
them, from four start states each. ``make mbist-netlist`` runs a clean and a
stuck-macro MBIST on the sign-off netlists outside sign-off.

Power and bumps
---------------

The block has one supply pair and no power domains. Supply comes from one
bump array at 50 um pitch over the whole block, VDD and VSS alternating, on M8
and M9, which carry power only. The drop limit counts from the bumps, so any
drop ahead of them belongs to the chip's own budget.

================================  ===========================================================
bump array                        value
================================  ===========================================================
sites                             8 columns by 4 rows, 16 VDD and 16 VSS
pitch                             50 um in both directions, centred on the die
first site (column 0, row 0)      37.33 um east and 31.65 um north of the die's south-west
                                  corner, VDD
rails                             VDD where column plus row is even, VSS where it is odd
model in the drop analysis        a 16 um pad at each site, fed on the M9 straps under the
                                  pads at 126 points on VDD and 132 on VSS (6 or 9 a site)
================================  ===========================================================

The sites follow from the die of top sign-off 5. The feed points that its
drop analysis used were written from that layout's grid by
``scripts/bump_sources.tcl`` and stand in ``signoff/cdec_top.layout.toml``.

Power is read at the typical corner over the workload of the top-level
testbench (``+test=workload``), in which all four slices decode 32-color tiles
with the widest residuals, from 826.5 ns to 2,852.1 ns of the run with ``clk``
at 943 ps.

==============================  ========  ==================
part                            power     run
==============================  ========  ==================
block                           181.9 mW  top sign-off 5
four slices                     123.2 mW  slice sign-off 53%
four tile-buffer macros         43.5 mW   top sign-off 5
top's own cells                 15.3 mW   top sign-off 5
one slice                       30.8 mW   slice sign-off 53%
two SRAMs of one slice          18.8 mW   slice sign-off 53%
==============================  ========  ==================

Each SRAM counts with its Liberty power plus the 5 mW that the specification
assumes for a macro. The static drop at that power is split between the levels
as the specification states (section "Power and IR drop"), and is given in
percent of 0.7 V.

=====================  ==================  ==================  =====  ==================
level                  VDD                 VSS                 share  run
=====================  ==================  ==================  =====  ==================
top                    1.61% (11.25 mV)    1.66% (11.61 mV)    2.0%   top sign-off 5
slice                  0.29% (2.01 mV)     0.33% (2.32 mV)     0.4%   slice sign-off 53%
block, sum             1.89% (13.26 mV)    1.99% (13.94 mV)    2.4%
block at 1.25 times    2.37% (16.57 mV)    2.49% (17.42 mV)    3.0%
=====================  ==================  ==================  =====  ==================

The two last rows are derived from the first two, because static drop adds
over the levels and is linear in current. The worst VDD drop of the top is at
a register-file clock buffer near the north edge (173.2 um, 210.3 um), and the
worst VSS drop at the fourth tile-buffer macro (385.9 um, 195.1 um).

Views
-----

``make handoff`` writes the views of each level under ``build/handoff/`` from
that level's routed database.

==================  ===============================================================================
view                content
==================  ===============================================================================
GDS                 the level's layout, at the top with the routed slices merged, and the SRAMs
                    as abstracts (the kit has no GDS for them)
LEF abstract        outline, signal pins, obstructions on M1 to M7, and supply pins on M8 and M9
Liberty             slow, typical and fast, each written from the routed database in its own
                    session
Verilog             the routed netlist, with and without supply pins
SPEF                one file per extraction corner
SDC                 one file per mode (``func``, ``shift``, ``capture``, ``mbist``, ``tap``)
                    and corner (SS, FF), written by the timer from the routed database
DEF and database    the final layout database and its DEF
chain tables        the order of every scan chain, traced from the routed netlist
==================  ===============================================================================

The SDC files hold the port delays already counted from the mean clock
arrival at the block's registers, so a chip flow reads them as they stand.

Liberty arcs
~~~~~~~~~~~~

Every Liberty view is written from the level's flow constraints. These time
the ``func`` mode at 943 ps and leave ``scan_en`` and ``test_mode`` free, so
there is one view per corner and none per mode. The views are written without
the two at-speed false paths that take setup off ``scan_in`` and ``scan_out``,
so that a chip flow timing shift with them checks setup into every chain.
Each view is written in a session of its own with one corner loaded. The
clock is propagated on that session's own extraction of the routed database,
and the 5% derates apply.
The SRAMs are timed by their typical view with the 10% derate at every corner,
so every arc through an SRAM is an estimate. At the top, each slice is timed
by its own view of the same corner. ``make liberty-vs-flat`` holds them to
5 ps of optimism against the slices read flat (setup at SS and hold at FF,
every mode). On main's layout the views are at most 2.99 ps more optimistic
than flat at any boundary pin (``u_slice2/scan_out[2]``, hold at FF).

The model writer leaves out exceptions given with ``-to`` or ``-through``,
so an arc that such an exception shapes in sign-off can differ from the
view. The SDC of each mode holds them as sign-off applies them.

==========================  ===========================================
view (LEVEL is the level)   corner
==========================  ===========================================
``LEVEL_slow.lib``          SS libraries, 0.63 V, 100 C
``LEVEL_typical.lib``       TT libraries, 0.70 V, 25 C
``LEVEL_fast.lib``          FF libraries, 0.77 V, 0 C
==========================  ===========================================

Each kind of pin gets the arcs below. They were checked against the slow
views of both levels written from the layouts of the two sign-off runs.

===================================  ===============================  ==================================================
pins                                 arcs                             taken from
===================================  ===============================  ==================================================
data, handshake and MBIST inputs,    setup and hold to ``clk``        the functional budgets
and the slice's ``rst_n``
data, handshake and MBIST outputs    ``clk`` rise to output           the functional budgets
``scan_in``                          setup and hold to ``clk``        the chain's first shift input, at the top through
                                                                      the slice's own view
``scan_en``                          hold only                        at-speed timing, in which its setup is a false
                                                                      path (shift setup is in the ``shift`` SDC alone)
``scan_out``                         ``clk`` fall to output           the lockup latch at each chain end
``test_mode`` of the slice           setup only                       its 10 ns bound, with hold false
``rst_n`` of the top                 setup only, to ``clk``           the bounds on this asynchronous reset, with hold
                                                                      false
``trst_n``                           setup only, to both edges of     the bound on this asynchronous reset, with hold
                                     ``tck``                          false
``tdi``, ``tms``                     setup and hold to ``tck``        TAP timing at 20 ns
``tdo``                              ``tck`` fall to output           TAP timing at 20 ns
``clk``, ``tck``                     insertion delay, minimum pulse   the routed clock tree
                                     width and period
===================================  ===============================  ==================================================

Estimates
---------

The SRAM macros have a typical Liberty view only (0.7 V, 25 C) and no GDS.
Every figure that rests on them is an estimate:

- timing of every path to or from an SRAM pin, at every corner, which is
  derated by 10% to stand in for the missing corners;
- the clock arrival at the SRAM clock pins, which at the slow corner comes
  within 0.3 ps of the block's latest sink;
- every Liberty arc through an SRAM, in the views of both levels;
- SRAM power, taken as the Liberty power plus 5 mW a macro, and every power
  and IR-drop figure above, which includes it.

DRC and LVS see the SRAMs as black boxes.

Not measured
------------

- Drop at 1.25 times the workload's power was not analysed. It is derived
  linearly above.
- Dynamic drop and electromigration were not checked. Only static drop was.
- Power leaves out glitches, because the activity comes from a run without
  cell delays.
- The DRC deck ran on 190 of the top's 946 windows in top sign-off 5 and on
  36 of the slice's 150 in slice sign-off 53%, as sign-off draws them. The
  other windows were not checked.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's
  metal and vias to the cells' pins, and extracted no devices.
- The scan shift simulation and ``make mbist-netlist`` have not been repeated
  on the 53% layouts. The chains above are traced from the routed netlists,
  and MBIST passes in the gate-level runs of top sign-off 5.
- The scan shift simulation runs without delays, so shift timing rests on the
  ``shift`` mode's static timing.
- No chip-level flow has read the hand-off views yet.
