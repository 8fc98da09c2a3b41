Slice outline from the first synthesis
======================================

The plan sized the slice from about 4,500 um2 of cells and 1,840 um2 of
macros, which gave a core of about 93 x 140 um at 53%. We recomputed it from the
first synthesis of the full slice (``GATHER_LANES`` = 8) with the scan swap
applied, and took the slice to placement with the result.

Derivation
----------

The routed slice must land at 53% (cells, taps and macros over the core), so
the core is the routed area over 0.53, at 1.5:1 tall.

==============================================  ========  =================================
item                                            um2       source
==============================================  ========  =================================
standard cells from synthesis                   4,424     6,216 less the macros' 1,793
scan swap (SDFHx1 against DFFHQNx1)             637       8,736 flops at 0.073 um2 each
hold buffers at the SRAM inputs                 178       5 BUFx2 for each of 408 inputs
clock tree                                      60        one BUFx4 for about 20 sinks
timing repair and other hold buffers            500       about 10% of the cells
taps                                            53        1,830 tap cells
SRAMs (LEF outlines)                            1,837     33.25 x 46.8 and 8.36 x 33.6
routed total                                    7,689
core at 53%                                     14,508    98.3 x 147.5 um
==============================================  ========  =================================

Snapped to whole sites (0.054 um) and rows (0.27 um), the core is 98.28 x
147.42 um (1,820 sites, 546 rows, 14,488 um2), with 1.08 um from core to die
on every side, so the die is 100.44 x 149.58 um. That is 11% more area than
the plan's first estimate, most of it the scan swap and the repair allowance.
The same sum puts the routed slice at 53.1% of this core.

Placement
---------

The slice was placed through the flow's stage 3 (timing-driven global
placement, design repair and detailed placement) with the flow constraints.

==============================  ===================  =======================
figure                          plan                 placed
==============================  ===================  =======================
core                            93 x 140 um          98.28 x 147.42 um
utilization                     53% routed           49.8%
cells (taps included)           24,000               29,487
scan flops                                           8,736 in 4 chains of
                                                     2,184
lockup latches                                       77
SLVT share                      at most 25%          1.2%
==============================  ===================  =======================

After placement there are 5,323 um2 of cells and 53 um2 of taps, 49.8% with
the macros. Placement repair added 1,914 buffers (174 um2), the scan_en and
test_mode trees among them. The clock tree, the SRAM hold buffers and hold
repair on the scan paths are still to come, and the allowance above puts the
routed slice at about 53%. This rests on estimated wires and ideal clocks, and
the SRAM timing is the kit's typical view, so the figures are estimates.

Timing after placement was met at the slow corner: worst setup slack 37 ps
(an MBIST signature output) and 49 ps between registers, no negative total.
The worst register paths are the gather's 32-to-1 selections, from the list
register (``u_gather.head_word``) to the beat register (``beat_data``), logic
depth 10. Hold was met at both corners with ideal clocks (3.1 ps at the fast
corner). Earlier builds of the changing RTL gave 37 to 65 ps of setup slack,
with one decode path of depth 18 to 21 (``u_index_unpack.word_select`` to
``window``) at 58 to 67 ps.

The chains were first stitched in pure placement order and needed 5,215 lockup
latches, since the clock-gated register rows of the input buffer lie among
each other. Keeping the flops of one clock net together within each band, in
placement order, brought that to 77.

A trial clock tree on this placement, with the flow's stock tree builder and
its repair (not part of the committed flow), gave 54% after the tree: 467 tree
buffers and about 5,200 repair buffers, most of them hold buffers behind
190 ps of skew between the clock-gated and the free branches, and -175 ps of
setup slack. The allowance of 500 um2 for repair holds only with a tree that
balances the gated branches, so the routed figure depends on the clock
structure. Each point of utilization over 53% would need about 145 um2, or
0.5 um more on each side of the core. In the same trial the SRAM clock hook
moved the three SRAM clock pins onto ungated leaves of the register tree, 6 to
21 um from their drivers.

A trial global route of the placed slice on M2 to M5, without the clock tree,
used 30% of the tracks (M4 38%). Nine gcell edges were one track over the
adjusted capacity, the tightest area (36 um, 19 um, in the gather) was at 109%
of what detailed routing can fill, and 2.0% of the die was over 100%. Placed
at a density of 0.52 in place of 0.62, the slice used 33% of the tracks and
still had 1.7% of the die over 100%, so the density stays at 0.62.

The floorplan check failed, as it must, on the flow settings in
``tests/cases/check_floorplan_m7.tcl`` (top signal layer M7) and on a copy of
the placed DEF with the color list mirrored. On an earlier build it also found
the lockup latches without supply connections, which the stitching now makes.

Not checked yet: routing, the clock tree and its insertion delay, IR drop.
