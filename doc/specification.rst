Lakelet-CDEC specification
==========================

Lakelet-CDEC decodes compressed color tiles for the render-output path of a
desktop GPU. Tiles arrive from the L2 fabric on one 256-bit valid/ready stream,
wait in a 16-tile buffer at the top level, and are handed round-robin to four
identical slices. Each slice rebuilds the tile's color list and index map and
streams the 256 RGBA8 samples of the tile, 32 beats of 256 bits, to its own
render-output (ROP) port. The chip holds 16 such decoders, one per memory
partition.

The block is built in ASAP7 and runs at 1.06 GHz (943 ps) at the slow corner
(SS, 0.63 V, 100 C). It has full scan, memory BIST on all twelve SRAMs and an
IEEE 1149.1 TAP. From release 3.0 the same layouts also serve a 1.2 GHz
(833 ps) speed grade (section "Speed grades").

Levels and clocks
-----------------

Two levels are hardened. ``cdec_slice`` is one partition, placed four times
(``u_slice0`` to ``u_slice3``). ``cdec_top`` holds the four slices and the top
level's own logic.

========  ======  ===========================================  ============================
clock     port    period                                       domain
========  ======  ===========================================  ============================
``clk``   clk     943 ps (1.06 GHz), 10 ns in scan shift       everything but the TAP
``tck``   tck     20 ns (50 MHz) at the fastest, and any       TAP and its data registers
                  slower ``tck`` may be used, asynchronous
                  to ``clk``
========  ======  ===========================================  ============================

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every mode.
On-chip variation is 5% early and late.

Tile format
-----------

A packet is one to eight beats of 256 bits. Bit 0 of a packet is bit 0 of its
first beat, and bit ``256*b + i`` is bit ``i`` of beat ``b``. The first 64 bits
are the header.

Header
~~~~~~

=========  =========================  =================================================
bits       field                      meaning
=========  =========================  =================================================
1:0        ``kind``                   0 tile, 1 configuration, 2 and 3 reserved
4:2        ``beats_m1``               packet length in beats, minus one
9:5        ``colors_m1``              tile: number of unique colors, minus one (1 to 32)
12:10      ``width_r``                tile: residual width code of the red channel
15:13      ``width_g``                tile: residual width code of green
18:16      ``width_b``                tile: residual width code of blue
21:19      ``width_a``                tile: residual width code of alpha
31:22      reserved                   ignored
63:32      ``base``                   tile: color 0; configuration: settings
=========  =========================  =================================================

A width code gives the residual width in bits:

=====  ==  ==  ==  ==  ==  ==  ==  ==
code   0   1   2   3   4   5   6   7
width  0   1   2   3   4   5   6   8
=====  ==  ==  ==  ==  ==  ==  ==  ==

Reserved header bits, and any bits after the index map, are ignored.

A color is 32 bits with red in bits 7:0, green in 15:8, blue in 23:16 and alpha
in 31:24. The same layout is used for ``base`` and for every output sample.

Residuals
~~~~~~~~~

The residuals start at bit 64. For each color ``c`` from 1 to ``colors - 1``
there are four residuals in the order red, green, blue, alpha, each of its
channel's width, least significant bit first. A residual is a two's-complement
number of its width, sign-extended to 8 bits. A width of 0 means a residual of
zero and takes no bits. Each channel of color ``c`` is the same channel of color
``c - 1`` plus the residual, modulo 256.

Index map
~~~~~~~~~

The index map starts right after the last residual, at bit
``64 + (colors - 1) * (wr + wg + wb + wa)``, where ``wr`` to ``wa`` are the
decoded widths. It holds 64 pixel records in raster order (pixel
``p = 8 * y + x``). A record begins with a one-bit flag, least significant bit
first like every field:

- flag 1: one 5-bit index that all four samples of the pixel share (6 bits);
- flag 0: four 5-bit indices, for samples 0 to 3 in that order (21 bits).

An index selects one of the tile's colors. An index at or above ``colors``
returns an unspecified color; the rest of the tile is decoded normally. A tile
whose fields run past ``256 * (beats_m1 + 1)`` bits decodes to unspecified
samples. Neither case stops the slice or disturbs other tiles.

Output samples
~~~~~~~~~~~~~~

Sample ``s = 4 * p + k`` is sample ``k`` of pixel ``p``. A slice sends the 256
samples of a tile as 32 beats: beat ``b`` carries samples ``8 * b`` to
``8 * b + 7``, sample ``8 * b + j`` in bits ``32 * j + 31`` to ``32 * j``.
``out_last`` is high on beat 31. The tile's configuration is applied to every
sample whose index is below ``colors``: with ``swap_rb`` the red and blue
bytes are exchanged, and with ``force_alpha`` the alpha byte is 0xFF.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet (``kind`` 1) sets the decode settings of every tile that
follows it in the stream, until the next configuration packet. It may be one to
eight beats long, framed like any packet, but only its ``kind``, ``beats_m1``
and bits 33:32 are read. Reset sets both settings to 0.

====  ===============  ======================================
bit   setting          effect on the samples of later tiles
====  ===============  ======================================
32    ``swap_rb``      red and blue bytes exchanged
33    ``force_alpha``  alpha byte forced to 0xFF
====  ===============  ======================================

Framing and errors
~~~~~~~~~~~~~~~~~~

``l2_last`` marks the last beat of every packet. A packet is accepted when
``l2_last`` comes with beat ``beats_m1`` exactly. It is dropped and counted
once in the error counter when:

- ``l2_last`` comes on an earlier beat (the packet ends there);
- beat ``beats_m1`` comes without ``l2_last`` (every beat up to and including
  the next ``l2_last`` is dropped);
- ``kind`` is 2 or 3 (dropped up to ``l2_last``).

A packet is counted once, whichever of these applies. A packet longer than
eight beats is the second case.

Framing restarts at the beat after ``l2_last``. A dropped tile takes no buffer
slot and reaches no slice, and a dropped configuration packet changes nothing.
The error counter has 8 bits, is cleared by ``rst_n`` and is read through the
TAP (instruction ``ERROR_COUNT``). It holds at 255 until ``rst_n``, so that a
full count can't be read as a low one. The Gray code that crosses to ``tck``
still changes one bit per step, and stays still once the count holds (255 is
Gray ``8'h80``). Release 1.0 wrapped the count to 0 on the next dropped
packet, and release 1.1 made the hold as an ECO on release 1.0's routed top.

Top level
---------

The ports of ``cdec_top`` and what is seen at them are given in the
*Lakelet-CDEC interface*, sections "Top-level ports" and "Streams".

========================  ==============  =====================================================
unit                      instance        work
========================  ==============  =====================================================
ingress                   ``u_ingress``   two-entry skid buffer on the L2 stream, header parse,
                                          framing check, error counter, configuration register
tile buffer               ``u_tile_buf``  four ``fakeregfile_128x64`` behind wrappers, each beat
                                          striped 64 bits a macro; address = slot * 8 + beat
descriptor array          ``u_desc``      16 entries of the two settings, one a slot
dispatch                  ``u_dispatch``  tile n to slice n mod 4, in order, per-tile credit
slices                    ``u_sliceN``    four ``cdec_slice``
output register slices    ``u_outN``      two entries and a registered ready for each stream
MBIST controller          ``u_mbist``     March C- on all 12 macros
TAP                       ``u_tap``       IEEE 1149.1 controller and data registers
reset synchronizer        ``u_reset``     ``rst_n`` into the ``clk`` domain
========================  ==============  =====================================================

Slots of the tile buffer are used as a FIFO in arrival order. A tile is written
into a free slot as it arrives and becomes visible to dispatch only when its
``l2_last`` has been checked. A slot is free again from the cycle after
dispatch reads its last beat. When the last beat is written in cycle W the tile
is visible to dispatch from W + 1. Each descriptor also holds the tile's
``beats_m1``, because dispatch needs the length before the header comes back
from the buffer. Dispatch sends only complete tiles, and sends the beats of one
tile in consecutive cycles. A start decided in cycle d reads beat 0 in d + 1,
and the slice sees it at its port in d + 3. The next tile's read follows the
last beat with no idle cycle, so with 8-beat tiles both buffer ports are busy
in every cycle. A 1-beat tile taken from L2 in cycle c is at the slice's port
in c + 6.

Dispatch keeps the credit rule of the *Lakelet-CDEC interface*, section "Tile
input and credit", and after starting a tile it ignores that slice's credit
for six cycles. When that tile takes the slice's last free half, the slice's credit is
low from d + 5 and the copy from d + 6, so two tiles to one slice start at
least seven cycles apart. With 8-beat tiles a slice is restarted only every
32 cycles, so the hold-off costs no rate.

Slice
-----

The ports of ``cdec_slice`` are given in the *Lakelet-CDEC interface*, section
"Slice ports". A slice has a decode side, which turns a tile into a color
list and an index map in two SRAMs, and a gather side, which turns them back
into samples.

=======================  ======================================================================
unit                     work
=======================  ======================================================================
input buffer             two halves of 8 rows of 256 flops, one tile each, and the credit
header decode            fields and widths, residual bits per color and channel offsets, start
                         of the index map
residual aligner         one set of four residuals a cycle through a 128-bit window
color rebuild            one-cycle loop: previous color plus the sign-extended residuals
color assembly           eight colors a word after the tile's settings, written to the color
                         list
index unpack             two pixel records a cycle through a 128-bit window, expanded to eight
                         5-bit sample indices
decode sequencer         launches tiles and counts the 32 decode cycles
color-list SRAM          ``fakeram7_64x256``, 16 lists of four words, list = tile number mod 16
index-map SRAM           ``fakeregfile_128x64``, 4 tiles of 32 words, tile = tile number mod 4
list load                four reads of a list into the idle bank of the register file
register file            two banks of 32 colors of 32 bits (ping-pong)
gather lanes             8 lanes, each selecting one of 32 colors by a 5-bit index
output skid buffer       output register and one skid entry
=======================  ======================================================================

Color ``c`` of a list is in word ``c / 8``, bits ``32 * (c mod 8) + 31`` to
``32 * (c mod 8)``, after the tile's settings are applied. Index-map word
``w`` of a tile holds the indices of samples ``8 * w`` to ``8 * w + 7``, sample
``8 * w + j`` in bits ``5 * j + 4`` to ``5 * j``. Bits 63:40 of an index-map
word are written as zero.

Decode schedule
~~~~~~~~~~~~~~~

A tile is decoded in 32 cycles, whatever its color count. We count the cycles
of a tile from its first decode cycle, cycle 0. Before the tile can be
launched it must be fully received into its half, and then the header decode
and the prefetch of the first index-map word take five cycles. The tile is
launched in cycle -2 when all of these hold:

- its header is decoded;
- fewer than four tiles are in the index map that the gather side has not
  released;
- the decoder is idle, or the current tile is at cycle 30 or later.

=================  ==============================================================================
cycle              event
=================  ==============================================================================
-2                 launch, and the residual and index-map readers are pointed at the new half
-1                 tile switch: the tile's descriptor becomes active and both windows are loaded
k (0 to 31)        residual set k is extracted (set 0 is the base and consumes no bits),
                   and so are the index-map records of pixels 2k and 2k + 1
k + 2              index-map word k is written
k + 3              color k lands in slot k mod 8 of the assembly register
k + 4              the color word is written when k mod 8 is 7 or k is the last color
31                 the half is released, and ``in_ready`` follows as the interface states
35                 the last color word is written, at the latest
36                 ``tile_decoded`` pulses
=================  ==============================================================================

The header of the next tile is decoded from cycle 0 of the current tile at the
earliest, so with the next tile received it is ready long before cycle 30, and
tiles follow each other with no idle cycle. A tile writes one color word for
every eight colors or part of eight, so at most four in its 32 cycles. A full
word is written in cycle 11, 19, 27 or 35 and a part word in cycle
``colors + 3``, so two writes can fall in consecutive cycles (a 9-color tile
writes in cycles 11 and 12). Each write takes the single port of the color-list
SRAM ahead of a list-load read.

The index map of a tile is read from the whole of its half, 2048 bits. Records
that run past bit 2047 wrap to the start of the half and give unspecified
samples, and the slice never hangs.

Gather pipeline
~~~~~~~~~~~~~~~

When ``tile_decoded`` pulses and the register file bank of that tile (tile
number mod 2) is free, the list load reads the tile's four color-list words.
It always reads all four, because the interface carries no color count. Words
past the colors of the tile hold stale colors, which matter only for indices
at or above the color count, whose colors are unspecified. A read waits until
it is granted, that is a cycle without a color-list write, and its word is
written into the bank in the next cycle. A bank is loaded again only after its
tile's last index word has passed the gather register.

The bank is ready for gather in the sixth cycle after the load starts, or in
the cycle of its fourth word's write if that is later. With no read waiting,
the fourth word is written in the fifth cycle. One color-list write can fall
among a load's reads at full rate, the part word of the slice's next tile when
it has 3 to 6 colors, and it moves the fourth write into the sixth cycle, so
the bank is ready in the same cycle either way. The gather's lanes read a bank
two cycles after its first index read, so the word written in the ready cycle
is in place in time. The gather starts a tile in the cycle its bank is ready,
or at once after the tile before it if that is later. At full rate the load
starts in cycle 37 of its tile and the bank is ready in cycle 43, whatever the
writes and whatever gaps the input had earlier, so decode and gather both keep
32 cycles a tile with no idle beat between tiles.

The gather side then reads the tile's 32 index words from the index-map SRAM,
one a cycle. With a read issued in cycle t and 8 lanes:

=====  ==========================================================================
cycle  step
=====  ==========================================================================
t      index-map read issued
t + 1  SRAM data goes into a two-entry index queue
t + 2  the head word drives the 8 lanes, and the colors go into the gather register
t + 3  the gather register goes into the output register
t + 4  the sample beat is on ``out_data``
=====  ==========================================================================

That is 4 cycles from the read to the sample, within the 6 cycles allowed.
With 4 lanes the head word stays two cycles, one for each half beat, and the
sample appears in t + 5. How ``out_ready`` acts on the output register and the
skid entry is given in the *Lakelet-CDEC interface*, section "Sample output".
Everything upstream of them sees only the skid entry's registered flag.

The SRAM holds its read data for one cycle only, so a read must always find a
register to land in. A read is therefore issued only while at most four beats
are in flight across the six places between the read and the port (the read
itself, the two index entries, the gather register, the output register and
the skid entry). With 4 lanes the read and the index queue together must also
hold at most one word. ``tile_released`` is a registered pulse in
the cycle after the read of word 31, and it lets the decoder reuse that tile's
part of the index map.

On reset the valid flags of the index queue, the gather register, the output
register and the skid entry are cleared. Their data flops are not reset.

In the gather unit testbench, with ``out_ready`` high, a slice takes 32 cycles
a tile with 8 lanes and 64 with 4, with no idle beat between tiles, and 4 and 5
cycles from a read to its sample. In the decode unit testbench, tiles of 32
colors with 8-bit residuals are decoded exactly 32 cycles apart.

GATHER_LANES
~~~~~~~~~~~~

``cdec_slice`` has one parameter, ``GATHER_LANES``, 8 as built, with 4 allowed.
A slice produces ``GATHER_LANES`` samples a cycle, so a tile takes
``256 / GATHER_LANES`` cycles of gather, and with 4 lanes two cycles fill one
output beat. The port widths do not change.

The lane count is chosen from the cell count at synthesis, to come nearest
24,000 cells a slice. Synthesis of the RTL at commit 3e2b435 gave 24,639 cells
at 8 lanes and 22,877 at 4, so the slice is built with 8 lanes.

Size
~~~~

The plan estimated 24,000 cells for a slice and 16,000 for the top's own
logic (ingress, dispatch, output pipeline, MBIST controller and TAP), or
40,000 unique cells. Every unit of this specification is present in both
netlists, and nothing was cut from the design or added to it to reach or
avoid a size. The lane count above is the only choice made on size.

=========================  =========  =======  ============  ============
level                      cells at   cells    cell area     macros (um2)
                           synthesis  routed   routed (um2)
=========================  =========  =======  ============  ============
slice                      24,637     29,552   5,598.4       2 (1,837.0)
top's own logic            8,515      16,435   2,504.8       4 (1,123.6)
unique                     33,152     45,987   8,103.2
block, with four slices    107,063    134,643  24,898.4      12 (8,471.6)
=========================  =========  =======  ============  ============

The counts at synthesis are those of sign-off's size check, and the routed
counts and areas come from the routed netlists. Both are from the slice's
sign-off run on the 53% outline and the top's fifth sign-off run, on the 53%
slices, recorded in ``runs/signoff.csv``. Taps and fillers are not counted.

The top's own logic came out at about half the plan's figure, because the
output pipeline and dispatch are far smaller than estimated. Routing nearly
doubles it, mostly because the flow added 3,612 hold buffers. Most of the
2,084 in the ingress sit on the L2 inputs, and most of the 1,205 in the output
register slices on the paths from ``u_out2`` and ``u_out3`` to their ``rop2_``
and ``rop3_`` pins. The plan expected the gather lanes, the input buffer and
the register file of a slice at about 8,500, 4,100 and 2,200 cells, and routed
they hold 6,466, 4,731 and 2,253.

The tables below give each unit's share of its level. Flops and macros carry
their unit in their instance names. The gates that synthesis made and the
cells that the flow added carry none, so each is given to the one unit that it
feeds, or else to the one unit that feeds it, to the one unit on both sides,
or to the unit whose subunits it feeds. What is left is shown as shared,
mostly the buffer trees of ``rst_n``, ``scan_en`` and ``test_mode``. Macros
are counted apart, with their LEF outlines.

In the slice, the row ``cdec_slice`` holds the slice's own port registers,
and the rows ``u_decode`` and ``u_gather`` hold the logic of those two
wrappers, the gather side's index queue among it. ``u_sequencer`` is the
decode sequencer and ``u_gather.u_gather`` the gather lanes, and
``u_color_ram`` and ``u_index_ram`` are the SRAM wrappers with their MBIST
collars.

Both tables are printed by ``scripts/unit_size.py`` from the same routed
netlists, with the kit's LEF files for areas and pin directions::

    P=/opt/orfs/flow/platforms/asap7/lef
    python3 scripts/unit_size.py build/signoff/cdec_top/layout/final.v --top cdec_top \
      --lef $P/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $P/fakeregfile_128x64.lef --join u_out
    python3 scripts/unit_size.py build/signoff/cdec_slice/layout/final.v --top cdec_slice \
      --lef $P/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $P/fakeram7_64x256.lef \
      $P/fakeregfile_128x64.lef --split u_decode u_gather

Top level's own logic (``u_outN`` stands for ``u_out0`` to ``u_out3``):

===================  ======  =====  =======  =====  ============  ============
unit                 cells   share  um2      share  hold buffers  macros (um2)
===================  ======  =====  =======  =====  ============  ============
``u_desc``           274     1.7%   44.3     1.8%   0
``u_dispatch``       1,842   11.2%  224.7    9.0%   0
``u_ingress``        3,680   22.4%  549.8    22.0%  2,084
``u_mbist``          286     1.7%   36.5     1.5%   0
``u_outN``           5,673   34.5%  1,119.7  44.7%  1,205
``u_reset``          23      0.1%   3.4      0.1%   0
``u_tap``            345     2.1%   54.2     2.2%   0
``u_tap_results``    827     5.0%   76.8     3.1%   0
``u_tile_buf``       3,017   18.4%  328.1    13.1%  320           4 (1,123.6)
clock tree           258     1.6%   43.1     1.7%   0
scan lockup latches  56      0.3%   12.3     0.5%   0
shared               154     0.9%   11.8     0.5%   3
total                16,435  100%   2,504.8  100%   3,612         4 (1,123.6)
===================  ======  =====  =======  =====  ============  ============

Slice:

===============================  ======  =====  =======  =====  ============  ============
unit                             cells   share  um2      share  hold buffers  macros (um2)
===============================  ======  =====  =======  =====  ============  ============
``cdec_slice``                   1,512   5.1%   219.5    3.9%   705
``u_color_ram``                  2,105   7.1%   211.0    3.8%   535           1 (1,556.1)
``u_decode``                     66      0.2%   5.3      0.1%   0
``u_decode.u_color_assembly``    383     1.3%   112.8    2.0%   2
``u_decode.u_color_rebuild``     305     1.0%   43.5     0.8%   0
``u_decode.u_header_decode``     706     2.4%   114.3    2.0%   5
``u_decode.u_index_unpack``      5,014   17.0%  710.3    12.7%  41
``u_decode.u_input_buffer``      4,731   16.0%  1,554.1  27.8%  7
``u_decode.u_residual_aligner``  2,216   7.5%   328.7    5.9%   10
``u_decode.u_sequencer``         123     0.4%   18.2     0.3%   2
``u_gather``                     445     1.5%   66.1     1.2%   1
``u_gather.u_gather``            6,466   21.9%  951.8    17.0%  2
``u_gather.u_list_load``         78      0.3%   11.8     0.2%   0
``u_gather.u_output_skid``       1,847   6.2%   295.3    5.3%   18
``u_gather.u_register_file``     2,253   7.6%   765.7    13.7%  3
``u_index_ram``                  614     2.1%   72.1     1.3%   47            1 (280.9)
clock tree                       451     1.5%   87.5     1.6%   0
scan lockup latches              79      0.3%   17.4     0.3%   0
shared                           158     0.5%   13.0     0.2%   0
total                            29,552  100%   5,598.4  100%   1,378         2 (1,837.0)
===============================  ======  =====  =======  =====  ============  ============

Example: the full-rate tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the workload's tile, 32 colors with 8-bit residuals on every channel,
which carries the most residual bits the format allows. A color's residuals take 32 bits,
so the residuals of colors 1 to 31 fill bits 64 to 1055 and the index map
starts at bit 1056. Of the 2048 bits of an 8-beat tile, 992 are left for 64
pixel records, which holds for 24 shared pixels (6 bits each) and 40 unshared
ones (21 bits each), 984 bits in all.

In decode, residual set k and the records of pixels 2k and 2k + 1 are
extracted in cycle k, so the 31 residual sets and the 64 records both end in
cycle 31. The next tile's header was decoded early in the tile, it launches in
cycle 30 and its cycle 0 follows cycle 31. The tile costs exactly 32 cycles.
In gather, the 256 samples are 32 index words of 8 samples, one a cycle, so 32
cycles again, and the next tile's list is loaded into the other bank in the
meantime with four reads among at most four writes.

Four slices at one tile per 32 cycles give one tile per 8 cycles for the
block. The L2 side matches it: an 8-beat tile takes 8 cycles on the L2 stream
and 8 on each tile-buffer port.

Memory BIST
-----------

The controller runs March C- on all twelve macros at once, one operation a
cycle, addresses 0 to 127 ascending or 127 to 0 descending:

    {up/down w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up/down r0}

w0 writes all zeros and w1 all ones. A run is 1,280 operations. A collar takes
part only at addresses below its macro's depth, so a macro of depth 128 sees
640 reads and one of depth 64 sees 320. The first and last March elements run
upwards. Their direction changes no signature. The bus that carries the
operations is described in the *Lakelet-CDEC interface*, section "MBIST bus".

=====  ======================  ======================================  =====  ==============
index  macro                   instance                                depth  good signature
=====  ======================  ======================================  =====  ==============
0-3    ``fakeregfile_128x64``  ``u_tile_buf.u_ram0.u_macro`` to
                               ``u_tile_buf.u_ram3.u_macro``           128    0x0F3D179D
4+2N   ``fakeram7_64x256``     ``u_sliceN.u_color_ram.u_macro``        64     0x3993EFDB
5+2N   ``fakeregfile_128x64``  ``u_sliceN.u_index_ram.u_macro``        128    0x0F3D179D
=====  ======================  ======================================  =====  ==============

The good signatures come from the reference model. A macro whose read data is
stuck at zero gives a signature of zero, equal to the cleared state, so a test
must check the pass flag as well as the signature.

Each collar has the BIST multiplexer, a comparator with a sticky fail flag and
a 32-bit MISR on the read data. The read data is first folded to 32 bits. The
word is cut into groups ``g_k`` of 32 bits (``g_0`` in bits 31:0), and the fold
is the XOR of ``g_k * x^k mod P(x)``. A plain XOR of the groups would cancel on
solid backgrounds.

The MISR uses the degree-32 primitive polynomial of Table 11.4 of *Principles
of Testing Electronic Systems* (Mourad and Zorian), chapter 11, section
11.2.3.3:

    P(x) = 1 + x + x^2 + x^22 + x^32

with parallel inputs as in section 11.3.5.3. Bit ``i`` of the state is the
coefficient of ``x^i``. On each read that a collar takes part in, the state
``S`` becomes ``x * S(x) mod P(x) + D(x)``, where ``D`` is the folded read data.
The tap constant is 0x00400007. The state is cleared at the start of a run and
changes only on the reads that its collar takes part in. The whole word is
folded, including the bits of the index-map word that decoding leaves unused.

A collar is pipelined: a read at the macro pins in cycle t returns data in
t + 1, where it is compared and folded into registers, and the fail flag and
MISR change at the end of t + 2. Every collar output comes from a flop. The
slices register the BIST commands once at their ports, so their collars run
one cycle behind the top's.

When the start is detected in cycle c, ``mbist_run`` rises and
``mbist_clear`` pulses for one cycle in c + 1. The 1,280 operations run in
cycles c + 2 to c + 1281. The fail flags are sampled 15 cycles after the last
operation, when the slices' results have settled, and done and the pass flags
rise one cycle later, 1,296 cycles after ``mbist_clear``. At the end of the run
the controller sets a pass flag for each macro that finished without a
mismatch. MBIST must run with ``test_mode`` low, because ``test_mode`` masks
the read data that the collars see. A run halts the streams until the next
core reset, as the interface states.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck``, reset by ``trst_n``. Its
instructions and data registers are given in the *Lakelet-CDEC interface*,
section "TAP". It sets ``test_mode``, starts MBIST, and reads the MBIST results
and the error count, each through a crossing between ``tck`` and ``clk``.

The MBIST start pulse crosses into the ``clk`` domain through a two-flop
synchronizer and starts a run on its rising edge. The edge detector after the
synchronizer resets to 1, so a start that is high when core reset ends starts
nothing.

The results are copied into ``tck``-domain registers, reset by ``trst_n``, two
``tck`` cycles after the synchronized done rises, and again in every ``tck``
cycle while it stays high. The copy's done bit falls when the synchronized done
falls. Capture-DR of ``MBIST_RESULT`` reads only the copy. The pass flags and
signatures cross without synchronizers, because they are stable from the
``clk`` edge that sets done. A macro's pass flag is set only when it finishes
without a mismatch, so a copy taken while a core reset clears the results
reads as failing, never as a pass.

The error counter runs on ``clk`` in Gray code and crosses bit by bit through
two-flop synchronizers, and the TAP converts it to binary at Capture-DR.

Identification
~~~~~~~~~~~~~~

``IDCODE`` tells a tester which silicon it holds, so that it can pick the
patterns made for that netlist. Bit 0 is 1, bits 11:1 hold the manufacturer
(0x000), bits 27:12 the part number (0xCDEC) and bits 31:28 the version. The
value is a constant of the TAP (``IDCODE_VALUE`` in ``cdec_tap``).

=======  ============  ===============================================  =======  ==============
release  commit        silicon                                          version  ``IDCODE``
=======  ============  ===============================================  =======  ==============
1.0      2eacb1d       first base layers                                0x1      0x1CDEC001
1.1      111f73c       release 1.0 with an ECO in all layers at the     0x1      0x1CDEC001
                       top (cells added on filler sites)
2.0      75f0669       new base layers of both levels, with the spare   0x1      0x1CDEC001
                       cells
2.1      5592783       release 2.0 with a metal-only ECO on the top's   0x2      0x2CDEC001
                       spare cells, which sets the version
3.0      in            new base layers of both levels, for both speed   0x3      0x3CDEC001
         development   grades
=======  ============  ===============================================  =======  ==============

Every later release that changes the silicon, whether a metal revision or a
new base, sets a new version in bits 31:28, one that no earlier release reads.
Release 3.0 is a new base and sets 0x3 in the RTL. Both speed grades of one
release are the same silicon and read the same ``IDCODE``, so the grade of a
die is known only from its speed sort at test.
The part number and the manufacturer bits stay as they are. In a metal
revision the new constant is made in metal alone, from spare cells within
reach (section "Spare cells"), as release 2.1 does.

Releases 1.0, 1.1 and 2.0 all read 0x1CDEC001, although their netlists and
their stuck-at pattern sets differ. This is a known weakness of those
releases: a tester can't tell their dies apart by ``IDCODE`` and needs the
lot records to choose the pattern set (*Lakelet-CDEC scan and memory BIST*,
section "Identifying the release").

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer of flops with asynchronous clear (not scanned). Its output passes
through two plain ``clk`` flops, so the core reset both asserts and releases on
a ``clk`` edge, and is then pipelined to each slice. Functional flops use
synchronous reset, since ASAP7's scan flops have no asynchronous reset.
``l2_ready`` and the ROP ``valid`` outputs come from flops cleared by that core
reset, so both interfaces change only on ``clk`` edges. In ``test_mode`` the
synchronizer is bypassed and the tester drives the core reset from ``rst_n``.

``trst_n`` resets the TAP alone: the controller, the instruction and data
registers, ``test_mode``, the macro select and the result copy.
Test-Logic-Reset, reached by ``tms`` alone, clears ``test_mode``, the macro
select and the result copy as well.

==========  ===============  ==============================================================
reset       minimum length   what it does alone
==========  ===============  ==============================================================
``rst_n``   16 ``clk``       clears the core: tiles in flight, the tile buffer's slots, the
            cycles           configuration and error counter, MBIST results and a run in
                             progress. The TAP keeps its state, and the result copy reads as
                             not done within four ``tck`` cycles of the core reset.
``trst_n``  2 ``tck``        resets the TAP. Decoding goes on. A running MBIST goes on and its
            cycles           results are copied again once ``trst_n`` is released.
==========  ===============  ==============================================================

After ``rst_n`` falls, the core reset is low after the second ``clk`` edge,
``l2_ready`` falls and the slices' reset copies assert at the third, and the
slices' flops are reset at the fourth. On release, the core reset rises at the
fourth edge (the fifth if the synchronizer misses one), ``l2_ready`` follows
as the *Lakelet-CDEC interface* states (section "Ports at reset"), and the
slices leave reset one edge after it. The minimum length of 16
cycles covers these pipelines with margin.

No port accepts a transfer while the logic behind it is in reset: ``l2_ready``
is low from the first ``clk`` edge at which the core reset reaches the ingress
until the edge after it is released. A beat taken between the assertion of
``rst_n`` and that edge is lost with the rest of the traffic in flight.

Test
----

Test modes
~~~~~~~~~~

=============  ============  ===========  ===================================================
mode           ``clk``       ``scan_en``  what is live
=============  ============  ===========  ===================================================
``func``       943 ps        0            decoding, with the TAP's test controls at reset
``shift``      10 ns         1            scan chains
``capture``    943 ps        0            launch-on-capture at speed, ``test_mode`` = 1,
                                          ``rst_n`` held inactive
``mbist``      943 ps        0            March C- on all 12 memories at speed,
                                          ``test_mode`` = 0
``tap``        943 ps        0            TAP instructions and data scans, with
                                          ``test_mode`` = 0 and the TAP's other
                                          outputs into the core live
=============  ============  ===========  ===================================================

The slice has the first four modes. In the 1.2 GHz grade the four at-speed
modes run ``clk`` at 833 ps (section "Speed grades"). ``test_mode`` is set
through the TAP before scan and stays constant while it is used. It bypasses the reset
synchronizer and forces the SRAMs' read data to zero, because the macros'
outputs are unknown in capture.

``test_mode`` reaches core registers without a synchronizer (through the
SRAMs' read-data mask, for example), so the tester changes it only with
``clk`` stopped. The timed netlist simulation showed setup misses of 1 to
4 ps at the slice's gather registers when it changed with ``clk`` running.
``trst_n`` is likewise released away from the rising edges of ``tck``.

Scan
~~~~

The flops are mux-D scan flops (``SDFH*``), swapped in after the floorplan
and stitched in placement order after a first global placement. These flops
have only a QN output, so the data inverts at every flop of a chain. Clock
gates (``ICG*``) take ``scan_en`` on their test enable, so every gated flop is
clocked in shift. Only these flops are left out of the chains: the TAP and the
``tck``-side result copy, which hold the test mode during shift, the reset
synchronizer with its per-slice copies, which carry the core reset, and the
spare registers of both levels, whose clock is tied low (section "Spare
cells").

Each slice has 4 chains, from ``scan_in[i]`` to ``scan_out[i]``, within 10% of
each other in length. The top has 16. Chain i enters chain i mod 4 of slice
i / 4 straight from ``scan_in[i]``, as the RTL connects them, and goes on from
that slice chain's output through a segment of the top's own flops to
``scan_out[i]``. The slices' chain inputs thus keep their RTL connection, and
only the top's own flops and its scan outputs are stitched. The top's segments
come from four columns, one over each slice, of four bands each, and are sized
so that the 16 chains are within 10% of each other. A lockup latch
(``DLLx1``) is placed wherever a chain moves to another clock net and in front
of every chain end, so a chain leaves a slice through the slice's own latch.

Timing budgets
--------------

A register-to-register stage inside a slice has about 700 ps of logic and wire
at the slow corner. Of the 943 ps period, 28 ps go to uncertainty, 33 ps to the
setup time of a scan flop and 15 ps are kept as margin. The 5% late derate
scales what is left, and an RVT scan flop takes about 126 ps from clock to Q::

    (943 - 28 - 33 - 15) / 1.05 - 126 = 700 ps

A path that crosses a partition boundary also loses 30 to 50 ps to the derate
on the part of the clock path that its two ends do not share, so such paths
are split from about 670 ps. Partition ports are flop to flop across the top
level's wires, with the exceptions given in the *Lakelet-CDEC interface*,
section "Slice ports".

Port budgets
~~~~~~~~~~~~

At the top level's pins the outside world takes the following delays, counted
from the mean clock arrival at the block's registers. The block keeps the rest
of the period.

======================================  =============  =====================================
ports                                   outside delay  modes
======================================  =============  =====================================
``l2_*``, in and out                    425 ps         ``func``, ``capture``, ``mbist``,
                                                       ``tap``
``ropN_*``, in and out                  380 ps         as above
``tms``, ``tdi``, ``tdo``               8 ns           all
``scan_en``, ``scan_in``, ``scan_out``  4 ns           ``shift``
======================================  =============  =====================================

At a slice's ports each at-speed boundary path of about 670 ps is split
between the slice and the top as below, and the scan and test pins share their
own, longer budgets. The shares are logic and wire. Clock-to-Q, setup, margin
and derate are added on the side that has them when the constraints are
derived.

=========================================  ===========  =========  ================================
slice ports                                slice        top        reason
=========================================  ===========  =========  ================================
inputs into a port register (``in_*``,     150 ps       520 ps     the slice end is a register at
MBIST commands) and outputs from one                               the pin
(``in_ready``, ``out_*``, MBIST results)
``out_ready``                              520 ps       150 ps     drives the skid enables and
                                                                   comes from the top's register
                                                                   just south of the slice
``rst_n``                                  350 ps       320 ps     fans out to every functional
                                                                   flop's synchronous reset
``scan_in`` (``shift``)                    4 ns         6 ns       the tester's 4 ns and the top's
                                                                   wires from the pin
``scan_out`` (``shift``)                   6 ns         4 ns       the top's wires and the first
                                                                   flop of its segment
``scan_en``                                5 ns         5 ns       tester delay plus the top's
                                                                   buffer tree
``test_mode``                              10 ns        10 ns      must settle within one ``tck``
                                                                   cycle of its update
=========================================  ===========  =========  ================================

Clock latency
~~~~~~~~~~~~~

The insertion delay from the ``clk`` port to any flop or SRAM clock pin is at
most 600 ps and the skew at most 100 ps, flat across both levels, so that the
block balances with its L2 and ROP neighbours. The port's driving cell adds
about 25 ps and the late derate 5%, so

    1.05 * (trunk + slice tree) + 25 ps <= 600 ps

leaves 547 ps for the two trees together. We plan at most 270 ps inside a slice
and at most 220 ps of top-level trunk to the four slice clock pins, matched
within 20 ps, which gives 540 ps. The top level's own flops and SRAMs are
balanced to the slices' leaf arrival. Each SRAM clock pin loads about 25 fF,
as much as fifty flops, so it gets a leaf buffer of its own on the register
tree rather than sharing a leaf, where it arrived about 40 ps late. The routed
slice measures 255 ps of insertion at the slow corner, which gives
1.05 * (220 + 255) + 25 = 524 ps against the 600 ps limit.

Flops and clock buffers are RVT or LVT. SLVT is kept for the few critical
gates, because flops alone are over a quarter of a slice's cells and the share
of SLVT cells must stay at or below 25%.

Speed grades
------------

The block is sold in two speed grades with the same function, pins, outline
and layouts. The base product runs ``clk`` at 1.06 GHz (943 ps). The 1.2 GHz
grade (833 ps) serves the chip's top SKU. Both are signed off at SS, 0.63 V
and 100 C, each with its own sign-off configuration and locked limits, on one
set of layouts from release 3.0 on. Releases 1.0 to 2.1 are built and signed
off for the base product only.

Only the at-speed core clock differs between the grades:

=================================================  ===================  ===================
figure                                             base product         1.2 GHz grade
=================================================  ===================  ===================
``clk`` in ``func``, ``capture``, ``mbist``        943 ps               833 ps
and ``tap``
``clk`` in ``shift``                               10 ns                10 ns
``tck``                                            20 ns                20 ns
block throughput, one tile per 8 cycles            132.5 million        150 million
                                                   tiles a second       tiles a second
one slice, one tile per 32 cycles                  33.1 million         37.5 million
=================================================  ===================  ===================

Everything else holds for the grade as it does for the base product. That
covers the uncertainty (28 ps for setup, 8 ps for hold), the 5% on-chip
variation, and the port budgets of section "Port budgets" in picoseconds
(425 ps on the L2 side, 380 ps on the ROP side, 8 ns on the TAP pins, 4 ns on
the scan pins). It also covers the clock limits of section "Clock latency"
(insertion at most 600 ps, skew at most 100 ps), the SLVT share of at most
25% of cells, the outlines and layers of section "Floorplan", full scan with
chains within 10%, and memory BIST, which must pass with the model's
signatures on the final netlist with ``clk`` at 833 ps. The static drop limit
of section "Power and IR drop" is taken at 1.25 times the grade's own
workload power, so it is again 2.0% for the top level and 0.4% inside a slice
at that power. Since the dynamic power grows with the clock rate, the same
grid sees about 13% more current at the grade.

The latency rules are counted in cycles and stay. The gather crossbar is one
stage, the index-map read reaches the slice's ``out_data`` within 6 cycles
(5.0 ns at 833 ps), and the color rebuild is a one-cycle loop. A stage may be
added elsewhere in a slice or in the top, because the ports promise content,
order and rate, and no fixed latency from an L2 beat to a ROP beat.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's budgets come from the same terms as those of section "Timing
budgets", with 110 ps less period:

    (833 - 28 - 33 - 15) / 1.05 - 126 = 595 ps

for the logic and wire of a register-to-register stage inside a slice, and
about 565 ps for a path that crosses a partition boundary. At the slice's
ports the slice keeps the same share as in the base product and the top level
takes the 105 ps that are lost:

=========================================  ===========  =========  ============================
slice ports                                slice        top        outside delay in the
                                                                   slice's constraints
=========================================  ===========  =========  ============================
inputs into a port register and outputs    150 ps       415 ps     inputs 600 ps, outputs
from one                                                           515 ps (710 and 625 ps at
                                                                   the base product)
``out_ready``                              415 ps       150 ps     320 ps, as at the base
                                                                   product
``rst_n``                                  350 ps       215 ps     390 ps (500 ps)
=========================================  ===========  =========  ============================

The outside delays are derived as for the base product: the top's share plus
126 ps of clock-to-Q, late-derated, and 31 ps of derate on the unshared clock
path for an input, so 1.05 * (126 + 415) + 31 = 600 ps, and the top's share,
late-derated, plus the 33 ps setup, the 15 ps margin and the 31 ps for an
output, so 1.05 * 415 + 79 = 515 ps. A slice then has 833 - 28 - 600 = 205 ps from
an input pin to its register and 833 - 28 - 515 = 290 ps from a register to
an output pin, as at the base product. The scan and test pins keep their
budgets.

At the block's pins the outside delays stay in picoseconds, so the block's
own share of a port path shrinks by the 110 ps that the period loses. An L2
input has 833 - 28 - 425 = 380 ps inside the block (490 ps at the base
product), and a ROP output 425 ps (535 ps). The crossings between ``clk`` and
``tck`` that are bounded to one ``clk`` period (MBIST start and done, the
error count) and the bound on ``rst_n`` into the reset synchronizer follow
the period, to 833 ps. The ``tck`` crossings bounded in nanoseconds keep their
bounds.

The clock limits do not depend on the period, so the split of 270 ps inside a
slice and 220 ps of trunk stands. The port budgets of the chip's neighbours
count from the mean clock arrival at the block's port registers, as before.

Floorplan
---------

The top level is wide (2:1, long side east to west), because the L2 stream
enters on the north edge and the four ROP streams leave on the south edge.
Each slice is tall (1.5:1, long side north to south), the direction of its
data flow, so the four slices stand side by side with channels of at most
12 um between them.

::

                  north: clk, rst_n, l2_*
       +--------------------------------------------------------+
       | TAP | ingress | tile buffer (4 macros) | dispatch, MBIST |
       +-----+---------+----------+----------+------------------+
     W | scan| slice 0 | slice 1  | slice 2  | slice 3          |
       |     |         |          |          |                  |
       +-----+--- output pipeline, one band under each slice ---+
                  south: rop0_* .. rop3_*, each under its slice

======  ===================================  ====================  ==============================
level   north                                south                 west
======  ===================================  ====================  ==============================
top     ``clk`` and ``rst_n`` (centre),      ``ropN_*``, each      ``tck``, ``tms``, ``tdi``,
        ``l2_*``                             under slice N         ``tdo``, ``trst_n``, ``scan_*``
slice   ``in_*`` (west half), ``clk`` and    ``out_*``             ``scan_*``, ``test_mode``
        ``rst_n`` (centre), ``mbist_*``
        (east half)
======  ===================================  ====================  ==============================

No pins are on the east edges. A slice's MBIST pins sit above its SRAM
collars, which face the controller in the top level's north band.

In each slice the input buffer and decode sit at the north edge, beside the
``in_`` pins. The two macros are flush with the east edge with their pins
facing west, the color list above the index map. The register file, gather
and output register sit at the south edge, beside the ``out_`` pins.

The macros are placed unrotated (R0), flush with the core's east edge. The
index map starts a quarter of the way up the core and the color list sits
8.1 um above it. A strip of 6 um west of each macro is kept half free, because
the SRAM inputs need hold buffers there.

Utilization counts cells, taps and macros over the core area of the routed
database. The slice outline is sized from the scan netlist's area plus the
growth from hold buffers (about five for each SRAM input), the clock tree and
timing repair, so that the routed slice lands at 53%. The first synthesis
(``GATHER_LANES`` = 8) gives these areas:

==============================================  ========
item                                            um2
==============================================  ========
standard cells from synthesis                   4,424
scan swap (SDFHx1 in place of DFFHQNx1)         637
hold buffers at the SRAM inputs (5 x 408)       178
clock tree                                      60
timing repair and other hold buffers            500
taps                                            53
SRAMs                                           1,837
routed total                                    7,689
==============================================  ========

At 53% that gave the first core of 98.28 x 147.42 um. The routed slice on
that core held 7,471 um2 of cells, taps and macros (51.6%), less than the
estimate, so the outline is now derived from the routed area. At 53% the
core needs 14,096 um2, which at 1.5:1 is 96.94 x 145.41 um. In whole sites
(0.054 um) and rows (0.27 um) the core is 96.984 x 145.53 um (1,796 sites by
539 rows, 14,114 um2, 52.9%), and with 1.08 um from core to die the slice die
is 99.144 x 147.69 um (14,643 um2). This is 11% more area than the first
estimate of the plan (93 x 140 um), mostly the scan swap and the repair
allowance.

The top level is built around the slices. Across the die, from west to east,
are a band of 10.8 um for the scan and TAP pins' buffers, the four slices with
three channels of 4.32 um, and 2.16 um to the east edge of the core::

    10.8 + 4 * 99.144 + 3 * 4.32 + 2.16 = 422.496 um

At 2:1 the core is 211.14 um tall (782 rows). A band of 20.79 um under the
slices holds the output register slices, and the north band of 42.66 um holds
ingress, the descriptor array, dispatch, the MBIST controller, the TAP and the
four tile-buffer macros (33.6 um tall). The register files stand against the
north edge, 8.9 um above the slices, where the beat bus runs east and west. The die is 424.656 x 213.30 um
(90,579 um2). The four
tile-buffer macros (5 mW each in 281 um2) are spread along the north band
rather than grouped under one bump, and the TAP with its result copy is kept
in the north-west corner beside its pins.

======  ==============  ==============================================================
level   signal layers   supply
======  ==============  ==============================================================
slice   M1 to M5        M1 and M2 rails, M5 straps, which are the slice's supply pins
top     M1 to M7        M6 and M7 straps over the slices join their M5 pins, and M8 and
                        M9 carry power only, fed from the bump array
======  ==============  ==============================================================

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry groups of spare cells in their base
layers, so that a fix found after the base layers are made can be done in
metal alone. Each group holds the cells that this block's likely fixes need,
all RVT at the kit's smallest drive that the flow uses:

=====  ==========================  =====  =======================================
kind   cell                        count  typical use
=====  ==========================  =====  =======================================
inv    ``INVx1_ASAP7_75t_R``       2      polarity of an enable or a select
nand2  ``NAND2x1_ASAP7_75t_R``     2      general logic, with the inverters
nor2   ``NOR2x1_ASAP7_75t_R``      1      general logic
and2   ``AND2x2_ASAP7_75t_R``      1      a hold or qualify term on an enable
or2    ``OR2x2_ASAP7_75t_R``       1      an added set or clear condition
and4   ``AND4x1_ASAP7_75t_R``      1      a count or state compare, four bits
xor2   ``XOR2x1_ASAP7_75t_R``      1      one bit of an equality compare
ao22   ``AO22x1_ASAP7_75t_R``      1      a two-way mux with its select
buf    ``BUFx2_ASAP7_75t_R``       1      a longer wire, or a hold delay
dff    ``DFFHQNx1_ASAP7_75t_R``    1      a state or pipeline bit
tielo  ``TIELOx1_ASAP7_75t_R``     1      ties every input of the group
tiehi  ``TIEHIx1_ASAP7_75t_R``     1      a spare constant one
=====  ==========================  =====  =======================================

The mix follows release 1.1's ECO, whose hold term on the error counter
took an 8-bit compare with 255, an AND into the counter's enable and a few
gates of glue (AND2 to AND4, OR2 to OR4, AO and OA gates, inverters). With
the group above, that fix needs two AND4, one AND2 and one inverter from one
or two neighbouring groups. A group is 5.13 um wide in one row.

About 1% of each level's own standard cells are spares, counted without
fill, taps and the ties. The routed cell counts of release 1.1 give the
number of groups:

=======  ============  ==========  ======  =============  ==================
level    routed cells  1% target   groups  spare cells    with ties (area)
                       (cells)             (logic)
=======  ============  ==========  ======  =============  ==================
slice    29,552        296         25      300            350 (34.6 um2)
top      16,435        164         16      192            224 (22.2 um2)
=======  ============  ==========  ======  =============  ==================

The spacing comes from how far a new gate may sit from the logic that it
mends and still meet the period at the slow corner. A fix puts one spare
gate into a path and a detour of wire out to the group and back, twice the
distance d. At SS an x1 output of the mix adds about 6.4 ps per fF, and the
platform's signal wire has 0.173 fF and 32 ohm per um, so the detour of
length L = 2d costs about 1.1 L + 0.0028 L^2 ps. The slowest gate of the mix
takes 46 ps at a light load. Sign-off derates by 5%, so the detour may take
S / 1.05 - 46 ps on a path with slack S. We size for the paths with the
least slack but one in ten, the tenth percentile of register endpoint slack
at SS in the flow's timing of release 1.1's routed levels: 300 ps in the
slice and 222 ps at the top. This gives a reach of 78 um in the slice and
58 um at the top, the greatest Manhattan distance allowed from any register
of the level's own logic to the nearest full group.

The groups stand on a grid in regions of the floorplan, with more groups
where the level's logic is dense. The points of the grid are the centres of
equal cells in each region, and each group takes the nearest free run of a
row, clear of taps, of the macros by 2 um and of the strips kept for the
SRAMs' hold buffers. Runs shorter than a group, such as the channels
between the top's slices, take none.

=======  ==============================================  ==========  ======
level    region (um from the core's south-west corner)   grid        groups
=======  ==============================================  ==========  ======
slice    gather, register file, output skid (0 to 36.45  5 x 2       10
         north, full width)
slice    decode and input buffer west of the macros      3 x 4       12
         (36.45 to 124.95 north, 0 to 55 east)
slice    between the macros (55 to 80 east)              1 x 1       1
slice    north band above the color list                 2 x 1       2
top      north band (168.48 to 211.14 north)             10 x 1      10
top      output pipeline band (0 to 20.79 north)         6 x 1       6
=======  ==============================================  ==========  ======

In the slice the count, not the reach, sets the spacing: the grid's cells
are about 19 by 22 um, so every register lies within about 21 um of a group.
At the top the north band's cells are 42.2 by 42.7 um and the output band's
70.4 by 20.8 um, so a register in a band lies within about 46 um of a group.
The top first had 8 groups in the north band, which is about 1% of its cells
exactly, but its rebuild had a tenth percentile of only 187.5 ps, which
allows 48 um, so the band got 10. With them the rebuilt top's tenth
percentile is 226.7 ps (58.5 um) and the slice's 313.3 ps
(``make endpoint-slack-cdec_top``, ``make endpoint-slack-cdec_slice``). A
register that the placer puts in a channel between slices can lie farther
from every group than the reach, since a channel takes none: the global placer
lets a register that feeds a pin on a slice's side edge stand over the slice,
and legalization then moves it into the channel. So, ahead of detailed
placement, the top's placement stage moves each register between the slices'
south and north edges that lies farther than the reach less 10 um from every
group, at the same x, into the nearer band, where detailed placement
legalizes it; the others stay where the placer put them, and buffers and gates
may still stand in the channels. In the rebuilt top it moved a dispatch
register and a scan lockup latch. The slice stays at 53% utilization with its 34.6 um2 of
spares counted, because they fill 0.25% of its core.

Every input of a spare gate and the spare register's clock and data are tied
low through the group's ``TIELOx1``, and every output is left unconnected.
The register's clock is tied rather than joined to a clock leaf, so it is not
a sink of the tree, adds no load or skew and needs no exemption from the
tree builder, which refuses cells that repair may not touch. A fix that uses
it moves its clock pin onto the nearest leaf net in metal, about one load
on a leaf of some 20. Spare registers are plain flops, not in any scan chain.
Each spare cell is fixed in place and marked for repair to leave alone, so
placement, the clock tree, timing repair and filling work around them. The
cells are named ``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_1``), with
``spare_gNN_tielo``, ``spare_gNN_tiehi`` and the tie net ``spare_gNN_low``;
groups are numbered from the south-west corner, row by row. The integration
notes list every group with its place.

Power and IR drop
-----------------

Supply comes from one array of bumps at 50 um pitch over the top level, VDD and
VSS alternating, so the bumps of one rail are about 71 um apart. On the die of
424.656 x 213.30 um that is 32 bump sites (8 x 4), 16 for each rail. Each bump is
modeled as feed points on the M9 straps under a 16 um pad at its real site.

The top's grid is built for that drop. M8 and M9 straps are 2 um wide, the
widest the layers allow, with 1 um between the nets, so that every pad covers
two or three straps of its own net. M7 straps are 0.544 um wide (M7 may be at
most 0.64 um wide) at 2.7 um and take 40% of M7, which the top hardly routes
on. M6 straps at 5.4 um come down on
the slices' M5 pins, and one M6 pair straddles the slices' middle line, where
the drop analysis draws a hardened block's current. Each tile-buffer macro has
M5 straps of its own at 1.08 um over its middle, because its current would
otherwise rise through a single M5 strap of each net, and M6 over the macros
is left to the beat bus.

The requirement is a static drop of at most 3% per rail at 1.25 times the power
of all slices decoding 32-color tiles with the widest residuals. Static drop is
linear in current, so this is 2.4% at the workload's own power, which is what
sign-off measures. It is split as 2.0% for the top level (bumps to the slices'
M5 pins and the top's own cells) and 0.4% inside a slice, where the drop from
the M5 straps to the cells is small. Each SRAM macro counts as 5 mW. Note
that sign-off adds these 5 mW to the power that the macro's Liberty gives, so
the drop analysis takes about 10.8 mW for each tile-buffer macro.
