Top outline with the placed slice's views
=========================================

The top level was sized around the four slices, whose outline (100.44 x
149.58 um) comes from the slice's own derivation, and placed with the placed
slice's LEF and Liberty views. The plan's first estimate was a die of about
425 x 213 um.

Derivation
----------

Across the die, from west to east: a band of 10.8 um for the scan and TAP
pins' buffers, the four slices with three channels of 4.32 um, and 2.16 um to
the east edge of the core::

    10.8 + 4 * 100.44 + 3 * 4.32 + 2.16 = 427.68 um

At 2:1 the core is 213.84 um tall (792 rows). Under the slices a band of 21.6
um holds the output register slices, one under each slice. The north band has
the rest, 42.66 um, for ingress, the descriptor array, dispatch, the MBIST
controller, the TAP and the four tile-buffer register files (33.6 um tall,
4 um above the slices). With 1.08 um from core to die the die is 429.84 x
216.0 um, so the bump array at 50 um pitch has 8 x 4 = 32 sites, 16 for each
rail.

The channels are 4.3 um as placed (the macro placer puts the slices on its
own grid), within the 12 um limit. The top's own cells need little of the
bands: 2,190 um2 of cells and 257 um2 of taps against about 27,000 um2 of band
and channel area. Utilization over the whole core, slices and register files
included, is 70%.

Placement
---------

==============================  ===================  =======================
figure                          plan                 placed
==============================  ===================  =======================
die                             425 x 213 um         429.84 x 216.00 um
top cells from synthesis        16,000               about 8,500
scan flops of the top                                3,595, 16 segments of
                                                     224 or 225
chains, slice chains included   within 10%           2,407 to 2,409 flops
==============================  ===================  =======================

The slices are timed by views of the placed slice with estimated wires and
ideal clocks, and the register files by the kit's typical view, so every
figure here is an estimate.

Setup at the slow corner was met after placement, with 10 ps on the ingress
error counter (``u_ingress.error_count_gray``, logic depth 12). Before the hold
strips were added, the worst was 19 ps on a lockup latch's half-period path to
a tile-buffer collar flop, timed at speed because the flow leaves scan_en
free. Across the builds of the changing RTL
the worst functional paths were the broadcast dispatch bus,
``u_dispatch.slice_data`` to ``u_sliceN/in_data`` (logic depth 7 to 8, from
-67 ps at slice 0 to +107 ps), and the reset fan-out from
``u_reset.hold_stage[1]`` to the east output register slice ``u_out3`` (depth
13, down to -15 ps). One register drives each bit to all four slices across
about 330 um, so a copy of the bus register for each slice would take the
long wire out of the cycle. The TAP and its result copy are held in a region at the north-west
corner beside their pins; the output register slices settled under their
slices without a region.

Not checked yet: the clock trunk to the slices, routing over the slices on M6
and M7, and IR drop from the bumps.
