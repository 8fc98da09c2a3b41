Release 2.0 rebuild
===================

Both levels were built again from the RTL with release 1.1's error count
hold in ``rtl/cdec_ingress.sv`` and with spare-cell groups fixed in the
floorplan (specification, section Floorplan, "Spare cells"). The runs below
up to the section "Release run" are in the development build on 24
December, on 8 threads. The release run, a clean ``make signoff`` of commit
75f0669, signed off release 2.0 (last section).

Slice
-----

The first slice run with spares ended global route with 5 gcell edges one
track over the adjusted capacity, all with free tracks, at the color list's
south-west corner (62.1 to 65.0, 78.7 um) and on the routes east to the index
map (49.6, 36.5 to 41.0 um). None of them lies at a spare group. Both places
carried the index map's routes before and were at the margin (runs/outline_53.rst).
The placer now swells cells until trial routes use at most 80% of the tracks
(85% before), and the next run ended global route without overflow after
repair.

The sign-off run on that layout gave SIGNOFF PASS (28 checks), with
``--record``:

========================  ==============  ==============
figure                    release 1.1     release 2.0
========================  ==============  ==============
spare cells (with ties)   0               350 (25 groups)
cell area (um2)           5,598.4         5,615.2
setup slack SS (ps)       +9.3            +11.1
hold slack FF (ps)        +5.9            +4.0
power (mW)                30.79           30.83
wire length (um)          287,097         295,239
timed endpoints           70,956          70,960
========================  ==============  ==============

The spares cost 34.6 um2 of cell area (0.25% of the core) and 2.8% of wire
length, most of it from the placement with the lower route demand. The
mutant run keeps the known survivor in the decode sequencer. The stuck-at run
on the routed slice (``make atpg-cdec_slice`` on the flow's netlist) counted
the 25 spare registers as unscanned flops with no clock, and read its 3,248
patterns back with 0 mismatches.

Top
---

With 8 groups in the north band the top routed with +112.7 ps of setup in
the flow, and the spare check passed with the worst register 55.6 um from a
group. Its tenth percentile of endpoint slack at SS was 187.5 ps, which by
the specification's derivation allows only 48 um, so the north band got 10
groups. That top routed with +140.1 ps in the flow (tenth percentile
226.7 ps, a reach of 58.5 um), and its sign-off run (14:57 to 15:45) gave
SIGNOFF PASS with 29 checks, but one dispatch register,
``u_dispatch.slice_data[245]``, was placed in the channel between slices 2
and 3 at mid-height (319.8, 103.1 um), 90.0 um from the nearest group, where
no group fits, so the spare check failed.

The cause is in placement. The register feeds one of the three ``in_data``
pins on slice 3's west edge. The global placer put it over slice 2, whose
cells it may overlap, and legalization moved it to the nearest free row, in
the channel. We tried three changes, each judged at global route:

==================================================  ========================================
change                                              result
==================================================  ========================================
soft blockages over the three channels              the global placer kept them free, but
                                                    legalization, which ignores soft
                                                    blockages, still put three registers at
                                                    mid-height; 2 gcell edges over at global
                                                    route (not kept)
before detailed placement, every register between   15 registers moved, 13 of them from the
the slices' south and north edges moved into the    channels' north mouths, within reach;
nearer band                                         2 edges over (not kept)
only registers farther than the reach less 10 um    2 registers moved (the dispatch register
from every group moved, route demand 85%            and ``scan_lockup_2_7``); 4,709 hold
                                                    buffers and 1 edge over (not kept)
the same at route demand 80%                        no edge over; kept
==================================================  ========================================

The edges over capacity were 1 or 2 of the strip between the slices' north
edge and the register files, at x = 109 and 179 um, each by one track and
with free tracks on the layer; the first top of 2.0 had routed clean there by
a small margin. The kept run (``flow/cdec_top/band_registers.tcl`` as a hook
ahead of detailed placement, ``ROUTE_DEMAND_TARGET`` 0.80) placed identically
up to global placement, routed with +151.6 ps of setup and +9.4 ps of hold in
the flow, and its spare check passed with the worst register 46.9 um from a
group (``u_dispatch.slice_data[57]``, to ``spare_g08``).

The top's sign-off run on this layout (development build, 17:10 to 18:03,
with ``--record`` and the slice's passing run in place) gave SIGNOFF PASS
with 29 checks:

========================  ==============  ==============
figure                    release 1.0     release 2.0
========================  ==============  ==============
spare cells (with ties)   0               224 (16 groups)
synthesized cells         8,515           8,503
cell area (um2)           2,504.8         2,581.1
setup slack SS (ps)       +127.4          +164.9
hold slack FF (ps)        +11.2           +10.5
power (mW)                181.94          182.32
wire length (um)          262,355         256,910
timed endpoints           49,538          49,559
========================  ==============  ==============

The left column is release 1.0's top, which release 1.1's ECO changed by ten
cells (its own figures are in ``runs/eco.rst``). The spares take 22.2 um2 of
the 76 um2 more cell area; the rest is repair on the new placement. Shift
setup into the slices is now timed through the slice's views: sign-off's
timing data of the shift mode at SS holds the view's setup arcs and, for
example, the line

::

  slack  max  setup  0  5.502358  u_slice3/scan_in[0]  scan_in[12]

(5.502 ns of setup slack from the port to the slice's pin; 5.743 ns at
``u_slice0/scan_in[0]`` in the first top's run).

Checks run on the rebuilt levels
--------------------------------

=======================  ======  ===========================================
check                    result  figures
=======================  ======  ===========================================
floorplan, slice         pass    utilization 51.3% placed
floorplan, top           pass    16 chains of 2,408 to 2,409 flops
spare check, slice       pass    25 groups, worst register 45.8 um of 78 um
spare check, top         pass    16 groups, worst register 46.9 um of 58 um
                                 (re-placed top; 90.0 um on the first)
scan shift, both         pass    every chain shifts as described
four-state reset         pass
placed equivalence       pass    slice
early sign-off, both     pass
flat timing, slice       pass
flat timing, top         pass    every mode, both corners, 10 sessions
flat clock, top          pass    400.4 ps insertion, 37.0 ps skew at SS;
                                 trunk within 2.4 ps
slice clock              pass    252.0 ps, 18.7 ps skew at SS (second run)
SLVT share               pass    2.3% flat of 138,144 cells
MBIST netlist            pass    routed netlists, with the done-edge run
Liberty against flat     pass    +3.15 ps at most (5.57 ps on the first top)
stuck-at, slice          pass    3,248 patterns, 0 mismatches read back
stuck-at, top            pass    12,130 patterns, 0 mismatches read back
hand-off and read-back   pass    every view built, 10 figures within 1 ps
=======================  ======  ===========================================

The slice clock check failed first on the 25 spare registers, whose tied
clock has no arrival (minimum -inf). It now leaves out cells named
``spare_*`` and fails on any other sink without an arrival. The spare check of
the first top and the Liberty comparison on it failed; both pass on the
re-placed top, and the table gives the figures of the re-placed top where it
differs. The other rows were run on the first top, and the release run below
repeats all of them on the re-placed one.

Release run
-----------

Commit 75f0669 was cloned into a fresh folder with an empty build folder, and
``make signoff`` ran there once with an empty HOME, on 8 threads, from 18:12
to 20:07 on 24 December (6,887 s). Both levels' GDS, DEF and final netlists
came out equal by SHA-256 to those of the development build above, and the
sign-off runs compared their figures with ``runs/signoff.csv``, as recorded
there, and met them.

::

   SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   21 passed, 0 failed

==========================  =======  ==================================================
step                        seconds  result
==========================  =======  ==================================================
``cdec_slice-final``        235      slice from RTL to GDS
``cdec_top-final``          440      slice views, top from RTL to GDS
``atpg-start``              2        stuck-at runs of both levels in the background
``signoff-cdec_slice``      1,753    SIGNOFF PASS
``signoff-cdec_top``        3,479    SIGNOFF PASS
``flat-timing-cdec_slice``  17       pass, worst setup +11.6 ps, hold +4.6 ps
``flat-timing-cdec_top``    101      pass, worst setup +45.4 ps (capture, SS), hold
                                     +9.3 ps (FF)
``liberty-vs-flat``         100      pass, at most +3.15 ps optimistic
``cdec_slice-clock``        220      pass, 252.0 ps, 18.7 ps skew (SS)
``cdec_top-clock``          388      pass, 415.0 ps, 53.1 ps skew (SS); trunk 122.2 ps
                                     within 7.4 ps
``slvt-share``              2        pass, slice 2.6%, top 0.9%, flat 2.4%
``mbist-netlist``           14       pass, 12 signatures as the model's
``mbist-netlist-wait``      18       pass, done-edge run
``scan-shift-cdec_slice``   8        pass, 4 chains of 2,184
``scan-shift-cdec_top``     20       pass, 16 chains of 2,408 to 2,409, 377 lockups
``reset-unknowns``          1        pass
``cdec_slice-check``        8        pass
``cdec_top-check``          6        pass
``spare-check-cdec_slice``  48       pass, worst register 45.8 um of 78 um
``spare-check-cdec_top``    25       pass, worst register 46.9 um of 58 um
``atpg-wait``               1        pass; slice 3,195 patterns, top 12,130, both read
                                     back with 0 mismatches
==========================  =======  ==================================================

The slice's stuck-at run here kept 3,195 patterns, against 3,248 in the
development build's run on the same netlist, with the same coverage; the top's
run gave the development build's figures. The top's patterns took 3,475 s
beside the sign-off runs.

Release 2.0 against release 1.1, from the release runs of both (1.1's top is
its ECO'd top; its slice is release 1.0's):

==============================  ====================  ====================
figure                          release 1.1           release 2.0
==============================  ====================  ====================
slice cells, synthesized        24,637                24,637
slice cells, placed             29,552                30,188
slice spare cells               0                     350 (25 groups)
slice utilization               53.1%                 53.2%
slice setup SS, hold FF (ps)    +9.3, +5.9            +11.1, +4.0
slice insertion, skew SS (ps)   249.4, 18.7           252.0, 18.7
slice drop                      0.33%                 0.27%
slice power (mW)                30.79                 30.83
top cells, synthesized          8,637                 8,503
top cells, placed               16,442                16,939
top spare cells                 0                     224 (16 groups)
top utilization                 70.0%                 70.1%
top setup SS, hold FF (ps)      +103.9, +11.2         +164.9, +10.5
flat insertion, skew SS (ps)    420.6, 43.1           415.0, 53.1
top drop                        1.66%                 1.66%
block power (mW)                181.94                182.32
router markers                  0                     0
slice fault, test coverage      86.35%, 100.00%       86.33%, 100.00%
top fault, test coverage        85.99%, 99.999%       85.97%, 100.00%
==============================  ====================  ====================

Drops are of the worse rail. 1.1's coverage figures are of release 1.0's
netlists, which its ECO did not rerun.

What the spares cost: 34.6 um2 of cell area in each slice (0.25% of its core)
and 22.2 um2 at the top, 0.1 point of slice utilization (53.1% to 53.2%), no setup (the slice's slack rose by 1.8 ps; the top's
rose by 61 ps, mostly from its new placement), 1.9 ps of slice hold margin,
0.04 mW of slice power and 0.38 mW of block power, and 2.8% more slice wire,
most of it from the lower route demand.
No router marker and no chain length changed.

``make handoff handoff-readback`` in the same checkout: every view built (22 of the slice,
24 of the top, 20:07 to 20:46) and read back in every mode with the worst
setup at SS and hold at FF equal to sign-off's within 0.001 ps (8 figures of
the slice, 10 of the top). ``scripts/view_compare.py`` on these views and
release 1.1's gave the comparison in the integration notes, the same output
as on the development build's views.

A CI run (``.ci/run`` in another clean clone of commit 80dee84, empty HOME)
shared the machine with the hand-off build and passed: 10 passed, 0 failed.

The commits after 75f0669 up to 69db3e7 change documents, records, layout
pictures and the script that compares views between releases, and no input of
either layout. Release 2.0 reads ``IDCODE`` 0x1CDEC001, as releases
1.0 and 1.1 do.

Targets at release
------------------

Until release 2.1 this table stood in the README. Every figure is of release
2.0 and comes from its release run above or from ``make handoff
handoff-readback`` in the same checkout, unless the last column names
another.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - target
     - specification
     - measured
     - from
   * - core clock at SS, slice
     - 943 ps, every mode, both corners
     - setup +11.1 ps, hold +4.0 ps; SIGNOFF PASS
     - slice sign-off
   * - core clock at SS, top
     - 943 ps, every mode, both corners
     - setup +164.9 ps, hold +10.5 ps; SIGNOFF PASS
     - top sign-off
   * - block throughput
     - 1 tile / 8 cycles at 8 lanes
     - 8 cycles a tile, 8 lanes
     - top sign-off, bench ``+test=workload``
   * - error count
     - holds at 255 until ``rst_n`` (since 1.1)
     - 255 from the 255th drop on, 0 after a core reset; the same run fails on a wrapping counter
     - top sign-off, bench ``+test=errors +saturation``; ``make bench-saturation-fail``
   * - slice size
     - about 24,000 cells
     - 24,637 synthesized, 30,188 placed
     - slice sign-off
   * - top own size
     - about 16,000 cells (plan)
     - 8,503 synthesized, 16,939 placed
     - top sign-off
   * - spare cells
     - about 1% of each level's cells, within reach of every register
     - slice 25 groups of 14 cells (350), worst register 45.8 um from a group (reach 78 um); top 16 groups (224), worst 46.9 um (reach 58 um); every input tied, every output open, none moved since placement
     - ``make spare-check-cdec_slice spare-check-cdec_top``
   * - slice outline
     - 1.5:1, die 14,450 to 14,760 um2
     - die 99.144 x 147.69 um (14,643 um2), core 96.984 x 145.53 um
     - slice sign-off, goals
   * - slice utilization
     - 53%
     - 53.2% (cells, taps and macros over the core, spares counted)
     - slice sign-off
   * - top outline
     - 2:1, die at most 92,900 um2
     - die 424.656 x 213.30 um (90,579 um2), core 422.496 x 211.14 um
     - top sign-off, goals
   * - top utilization
     - none given
     - 70.1% (slices and register files included)
     - top sign-off
   * - channels between slices
     - at most 12 um
     - 4.32 um
     - floorplan script
   * - slice clock tree
     - at most 270 ps (plan)
     - 252.0 ps insertion, 18.7 ps skew (slow); 151.1 ps, 14.2 ps (fast)
     - ``make cdec_slice-clock``
   * - flat insertion and skew
     - at most 600 ps, 100 ps
     - 415.0 ps and 53.1 ps (slow), 248.8 ps and 39.2 ps (fast); trunk 122.2 ps matched within 7.4 ps
     - ``make cdec_top-clock``
   * - flat timing
     - every mode, both corners
     - slice worst setup +11.6 ps, hold +4.6 ps; top with its slices worst setup +45.4 ps (capture, slow), hold +9.3 ps (fast)
     - ``make flat-timing-cdec_slice flat-timing-cdec_top``
   * - Liberty views against flat
     - at most 5 ps optimistic (own bound)
     - at most +3.15 ps optimistic at any pin held to the bound; ``scan_in`` setup listed apart (run record "Slice Liberty views against flat timing")
     - ``make liberty-vs-flat``
   * - static IR drop
     - 0.4% slice, 2.0% top
     - slice 0.27%, top 1.66% (worse rail)
     - slice and top sign-off
   * - power at the workload
     - none given
     - slice 30.83 mW, block 182.32 mW
     - slice and top sign-off
   * - scan chains
     - balanced within 10%
     - slice 4 x 2,184 flops (0%), top 16 of 2,408 to 2,409 (0.04%); no spare register on a chain
     - scan shift runs
   * - stuck-at patterns
     - none given
     - slice 86.33% fault, 100.00% test coverage, 3,195 patterns; top 85.97% and 100.00% (7 of 934,100 faults aborted), 12,130 patterns; both read back with 0 mismatches
     - ``make atpg-start atpg-wait``
   * - SLVT share
     - at most 25% of cells
     - slice 2.6%, top's own cells 0.9%, flat 2.4% of 137,691 cells
     - ``make slvt-share``
   * - MBIST
     - pass, signatures as the model
     - pass, all 12 signatures equal to the model's on the routed netlists, with the done-edge, reset and test-mode runs; the run with one macro stuck fails it
     - ``make mbist-netlist mbist-netlist-wait``
   * - DRC, LVS
     - clean
     - both levels pass the deck and LVS; 0 router markers
     - slice and top sign-off
   * - hand-off views
     - every view, timing as signed off
     - every view of release 2.0 (22 of the slice, 24 of the top); each mode read back within 0.001 ps of sign-off's worst setup and hold; Liberty and SDC compared with 1.1's in the integration notes
     - ``make handoff handoff-readback``

Figures that depend on the SRAMs rest on their typical-only timing views with
a 10% derate and on 5 mW per macro, so they are estimates.

Known weaknesses
----------------

These are the weaknesses of release 2.0 and those that it shares with
releases 1.0 and 1.1. Release 1.1's own are in the run record *Release 1.1
run*, section "Known weaknesses".

Of release 2.0:

- The spare registers' clocks are tied low, so a fix that uses one moves its
  clock pin onto a leaf net in metal, one load more on a leaf of about 20; the
  tree's skew after such a change is left to that ECO's sign-off.
- The spares' reach is a Manhattan distance from a register's centre to a
  group's centre, from the slack at SS of the routed levels; it is not a
  routed wire. The top's placement moves registers that lie beyond it out of
  the channels before legalization (two in the release build), so the
  channels hold buffers and gates but no spare group.
- The Liberty comparison leaves setup on ``scan_in`` out of its bound: the top's
  ``scan_in`` port budgets count from the mean clock arrival at the block's
  registers, which differs between the two readings, so sign-off's top run
  with the slice views reads those paths about 29 ps more optimistically than
  flat timing (they have more than 5.2 ns of slack, run record
  *Slice Liberty views against flat timing*).
  On the first top of the rebuild, a long top wire on a slice's ``mbist_fail``
  output read 5.57 ps optimistic by the views; the re-placed top passes.
- The comparison of 2.0's views with 1.1's (integration notes) sums each
  Liberty table by its mean, so it is a guide, not a point-by-point
  difference, and the large moves on the top's ``scan_in`` arcs were not traced.
- The strips kept for the register files' hold buffers are given a density of
  half, but the detailed placer takes any blockage that is not soft as a full
  one, so they end free of cells.
- The top's stuck-at run aborts 7 of its 934,100 collapsed faults, and its
  12,130 patterns were not delivered through the TAP sequence.

Of release 1.0, and still of 1.1 and 2.0 unless said:

- Three mutants survive that no port can show: the header base register
  loaded while idle (``cdec_header_decode.sv``), a bit of the MBIST drain counter
  changed outside its drain state (``cdec_mbist_controller.sv``) and the decode
  counter running while idle (``cdec_decode_sequencer.sv``, whose only effect is
  on an index-map SRAM address while its write enable is low). Both levels
  still meet the mutant bars.
- ``GATHER_LANES`` = 4 is not simulated at the top, because the bench may not
  override parameters and ``cdec_top`` has none for the slices; the gather unit
  testbench runs it in ``make unit-benches``.
- The scan shift simulation runs without delays, so it shows order, polarity
  and connectivity but not shift timing, which the shift mode's timing covers.
  Stuck-at patterns (``make atpg-cdec_slice atpg-cdec_top``, run record *Stuck-at pattern
  generation*)
  reach 86.35% fault and 100.00% test coverage at the slice and 85.99% and
  99.999% at the top (11 faults aborted), on release 1.0's netlists, and
  86.33% and 100.00% at the slice and 85.97% and 100.00% at the top (7
  aborted) on 2.0's. Only 64 slice patterns were simulated through the
  chains, no transition faults were run, and the top's patterns are 3.7 times
  the slice's.
- Reading ``ERROR_COUNT`` while the count changes is tested with each bit's
  crossing delay drawn within the one-period bound only in the TAP unit
  testbench. Release 1.1's saturation run reads it in traffic at the top, on
  the RTL with zero-delay synchronizers, and no run does so on a netlist.
- The MBIST netlist runs (``make mbist-netlist mbist-netlist-wait``) use one
  phase of ``tck`` against ``clk``, a core reset at one point of the run, and
  ``test_mode`` set before the start. The sweep of 40 phases was an RTL
  simulation made once, whose testbench is not kept.
- The drop analysis draws a hardened block's current at the middle of each
  of its supply pins, so the top's M6 pair is set across the slices' middle
  line. Each register file counts with 5 mW on top of its Liberty power, so the
  drop is pessimistic there.
- The deck runs on the windows that sign-off samples (36 of the slice's 150
  and 190 of the top's 946), not on the whole die.
- The hand-off read-back compares only the worst setup at SS and the worst
  hold at FF of each mode. No chip flow has read the views. In 1.0 and 1.1
  the slice's flow views, which the top's layout and sign-off read, had no
  setup arc on ``scan_in``, so shift setup into the slices' chains was timed
  only flat; from 2.0 they have it.

Of releases 1.0, 1.1 and 2.0:

- All three read ``IDCODE`` 0x1CDEC001, although their netlists and stuck-at
  pattern sets differ (12,566 top patterns for release 1.0's netlists and
  12,130 for 2.0's), so a tester can't tell their dies apart by ``IDCODE`` and
  must take the release from the lot records (*Lakelet-CDEC scan and memory
  BIST*, section "Identifying the release").
