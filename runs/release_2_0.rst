Release 2.0 rebuild
===================

Both levels were built again from the RTL with release 1.1's error count
hold in ``rtl/cdec_ingress.sv`` and with spare-cell groups fixed in the
floorplan (specification, section Floorplan, "Spare cells"). The runs below
are in the development build on 24 December, on 8 threads. A clean
``make signoff`` of release 2.0 was not run in this session, so release 2.0
is not declared.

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
spare check, top         fail    16 groups, 1 register at 90.0 um of 58 um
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
Liberty against flat     fail    u_slice2/mbist_fail[0] 5.57 ps against 5.0
stuck-at, slice          pass    3,248 patterns, 0 mismatches read back
hand-off and read-back   pass    every view built, 10 figures within 1 ps
=======================  ======  ===========================================

The slice clock check failed first on the 25 spare registers, whose tied
clock has no arrival (minimum -inf). It now leaves out cells named
``spare_*`` and fails on any other sink without an arrival. The Liberty
comparison's one miss stands in ``signoff/pending``.

Not run in this session: the top's stuck-at run (started, not finished when
the session ended) and a clean ``make signoff``. ``make handoff`` ran in the
development build, not in a clean checkout, and its views were not compared
with release 1.1's.
