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
IEEE 1149.1 TAP.

Levels and clocks
-----------------

Two levels are hardened. ``cdec_slice`` is one partition, placed four times
(``u_slice0`` to ``u_slice3``). ``cdec_top`` holds the four slices and the top
level's own logic.

========  ======  ===========================================  ============================
clock     port    period                                       domain
========  ======  ===========================================  ============================
``clk``   clk     943 ps (1.06 GHz), 10 ns in scan shift       everything but the TAP
``tck``   tck     20 ns (50 MHz), asynchronous to ``clk``      TAP and its data registers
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
sample: with ``swap_rb`` the red and blue bytes are exchanged, and with
``force_alpha`` the alpha byte is 0xFF.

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
The error counter has 8 bits, wraps from 255 to 0, is cleared by ``rst_n`` and
is read through the TAP (instruction ``ERROR_COUNT``).

Top level
---------

Ports
~~~~~

==========================  =====  ======  ==================================================
port                        dir    edge    use
==========================  =====  ======  ==================================================
``clk``                     in     north   core clock
``rst_n``                   in     north   core reset, asserted low, asynchronous
``l2_valid``                in     north   L2 beat valid
``l2_ready``                out    north   L2 beat accepted when both are high
``l2_data[255:0]``          in     north   L2 beat
``l2_last``                 in     north   last beat of a packet
``ropN_valid``              out    south   sample beat valid, N = 0 to 3 (slice N)
``ropN_ready``              in     south   ROP accepts the beat
``ropN_data[255:0]``        out    south   eight samples
``ropN_last``               out    south   beat 31 of a tile
``tck``                     in     west    TAP clock
``tms``, ``tdi``            in     west    TAP mode select and data in
``tdo``                     out    west    TAP data out, changes on the falling edge of ``tck``
``trst_n``                  in     west    TAP reset, asserted low, asynchronous
``scan_en``                 in     west    scan shift enable
``scan_in[15:0]``           in     west    scan chain inputs
``scan_out[15:0]``          out    west    scan chain outputs
==========================  =====  ======  ==================================================

The L2 and ROP streams use the usual valid/ready rule: a beat moves in a cycle
in which both are high, and a sender holds valid and data until then.

Units
~~~~~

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

``l2_ready`` is the ingress skid buffer's register. It falls on the first edge
after the core reset or ``mbist_run`` is seen and rises on the edge after the
core reset is released. The first beat of a tile is taken from the skid buffer
only when a slot is free. Configuration and reserved packets never wait for a
slot.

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

Slice interface
---------------

=====================  =====  ===========================================================
port                   dir    use
=====================  =====  ===========================================================
``clk``                in     core clock
``rst_n``              in     synchronous reset from the top, active low
``test_mode``          in     scan test; SRAM read data reads as zero
``scan_en``            in     scan shift; also the test enable of every clock gate
``scan_in[3:0]``       in     chain inputs
``scan_out[3:0]``      out    chain outputs
``in_valid``           in     tile beat valid
``in_ready``           out    per-tile credit
``in_data[255:0]``     in     tile beat
``in_config[1:0]``     in     ``{force_alpha, swap_rb}``, valid with the first beat of a tile
``out_valid``          out    sample beat valid
``out_ready``          in     ROP side accepts the beat
``out_data[255:0]``    out    eight samples
``out_last``           out    beat 31 of a tile
``mbist_run``          in     BIST owns the slice's memories
``mbist_clear``        in     clears the collars' fail flags and signatures
``mbist_write``        in     write the background to ``mbist_addr``
``mbist_read``         in     read ``mbist_addr`` and compare with the background
``mbist_addr[6:0]``    in     word address; a collar ignores addresses at or above its depth
``mbist_value``        in     background: 0 all zeros, 1 all ones
``mbist_fail[1:0]``    out    sticky mismatch flag: bit 0 color list, bit 1 index map
``mbist_signature[63:0]`` out  MISR signatures: 31:0 color list, 63:32 index map
=====================  =====  ===========================================================

Every data and handshake input goes straight into a register, and every output
comes straight from one, with three exceptions. ``clk``, ``scan_en`` and
``test_mode`` reach their loads through buffer trees only. ``out_ready`` drives
the enables of the slice's two-entry output skid buffer directly.

``in_ready`` is a credit for one whole tile. Dispatch starts a tile to a slice
only in a cycle in which its registered copy of ``in_ready`` is high, and then
sends all the tile's beats in consecutive cycles without looking at
``in_ready`` again. ``in_config`` is driven with every beat of the tile. The
slice lowers ``in_ready`` by the third cycle after the tile's first beat is at
its port if it has no second free half. Dispatch ignores a slice's credit for
six cycles after starting a tile on it, which covers that delay and its own
two registers, so two tiles to one slice start at least seven cycles apart.
With 8-beat tiles a slice is restarted only every 32 cycles, so the hold-off
costs no rate.

GATHER_LANES
~~~~~~~~~~~~

``cdec_slice`` has one parameter, ``GATHER_LANES``, 8 as built, with 4 allowed.
A slice produces ``GATHER_LANES`` samples a cycle, so a tile takes
``256 / GATHER_LANES`` cycles of gather; with 4 lanes two cycles fill one output
beat. The port widths do not change.

Memory BIST
-----------

The controller runs March C- on all twelve macros at once, one operation a
cycle, addresses 0 to 127 ascending or 127 to 0 descending:

    {up/down w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up/down r0}

w0 writes all zeros and w1 all ones. A collar takes part only at addresses
below its macro's depth (64 for ``fakeram7_64x256``, 128 for
``fakeregfile_128x64``). A run is 1,280 operations.

============  ===================================  ============
macro         instance                             index
============  ===================================  ============
tile buffer   ``u_tile_buf.u_ram0`` to ``u_ram3``  0 to 3
color list    ``u_sliceN.u_color_ram``             4 + 2 * N
index map     ``u_sliceN.u_index_ram``             5 + 2 * N
============  ===================================  ============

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
changes only on the reads that its collar takes part in (640 at a depth of 128,
320 at a depth of 64). The whole word is folded, including the bits of the
index-map word that decoding leaves unused. The first and last March elements
run upwards; their direction changes no signature.

=====================  ==============
macro                  good signature
=====================  ==============
``fakeregfile_128x64`` 0x0F3D179D
``fakeram7_64x256``    0x3993EFDB
=====================  ==============

A macro whose read data is stuck at zero gives a signature of zero, equal to
the cleared state, so a test must check the pass flag as well as the
signature.

A collar is pipelined: a read at the macro pins in cycle t returns data in
t + 1, where it is compared and folded into registers, and the fail flag and
MISR change at the end of t + 2. Every collar output comes from a flop. The
slices register the BIST commands once at their ports, so their collars run
one cycle behind the top's.

When the start is detected in cycle c, ``mbist_run`` rises and
``mbist_clear`` pulses for one cycle in c + 1. The 1,280 operations run in
cycles c + 2 to c + 1281; on a read, ``mbist_value`` is the expected
background. The fail flags are sampled 15 cycles after the last operation,
when the slices' results have settled, and done and the pass flags rise one
cycle later, 1,296 cycles after ``mbist_clear``. A start during a run is
ignored. A start after a finished run clears done and the pass flags and runs
again. MBIST must run with ``test_mode`` low, because ``test_mode`` masks the
read data that the collars see.

At the end of the run the controller sets a pass flag for each macro that
finished without a mismatch. The pass flags, done and the selected macro's
signature are read through the TAP. From the start of a run until the next core
reset, ``l2_ready`` is low and the ROP streams stop; tiles in flight are lost.
The memories then hold test data, so a core reset is needed before traffic.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
Test-Logic-Reset selects ``IDCODE``. Capture-IR loads 0001. There is no
boundary register at this level, so ``EXTEST`` and ``SAMPLE/PRELOAD`` are not
provided. Every code not listed selects ``BYPASS``. Data registers shift least
significant bit first.

========  ================  =====  ==========================================================
code      instruction       bits   register
========  ================  =====  ==========================================================
0001      ``IDCODE``        32     0x1CDEC001
0010      ``TEST_MODE``     1      ``test_mode``; Update-DR sets it, Capture-DR reads it
0011      ``MBIST_START``   1      Update-DR with 1 sends one start pulse of one ``tck`` cycle
0100      ``MBIST_SELECT``  4      macro whose signature ``MBIST_RESULT`` returns (0 to 11)
0101      ``MBIST_RESULT``  45     bit 0 done, bits 12:1 pass flags, bits 44:13 signature
0110      ``ERROR_COUNT``   8      dropped packets
1111      ``BYPASS``        1      bypass
========  ================  =====  ==========================================================

Capture, Shift and Update act on the rising edge of ``tck`` that leaves their
state, so a data register is updated half a cycle later than the standard's
falling edge. This is invisible at the pins because no register here drives a
pin. ``tdo`` comes from a falling-edge flop and is 0 outside Shift-IR and
Shift-DR, since the block has no TDO enable. Test-Logic-Reset, whether reached
by ``trst_n`` or by five cycles of ``tms`` high, selects ``IDCODE`` and clears
``test_mode`` and the macro select. Capture-DR loads 0 into ``BYPASS`` and
``MBIST_START``, the current value into ``TEST_MODE`` and ``MBIST_SELECT``, and
the binary value of the synchronized Gray count into ``ERROR_COUNT``.

Start is a pulse, never a held level. It crosses into the ``clk`` domain through
a two-flop synchronizer and starts a run on its rising edge. The edge detector
resets to 1, so a pulse that is high when core reset ends starts nothing. A
pulse that lies wholly within core reset is lost, and the run reads as not
done.

The results are copied into ``tck``-domain registers, reset by ``trst_n``, two
``tck`` cycles after the synchronized done rises, and again in every ``tck``
cycle while it stays high. The copy's done bit falls when the synchronized done
falls. Capture-DR of ``MBIST_RESULT`` reads only the copy. Because a macro's
pass flag is set only when it finishes without a mismatch, a copy taken while a
core reset clears the results reads as failing, never as a pass. A
``MBIST_SELECT`` value above 11 reads a signature of zero.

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

=========  ===============  ==============================================================
reset      minimum length   what it does alone
=========  ===============  ==============================================================
``rst_n``  16 ``clk``       clears the core: tiles in flight, the tile buffer's slots, the
           cycles           configuration and error counter, MBIST results and a run in
                            progress. The TAP keeps its state; the result copy reads as not
                            done within four ``tck`` cycles of the core reset.
``trst_n`` 2 ``tck``        resets the TAP. Decoding goes on. A running MBIST goes on and its
           cycles           results are copied again once ``trst_n`` is released.
=========  ===============  ==============================================================

After ``rst_n`` falls, the core reset is low after the second ``clk`` edge,
``l2_ready`` falls and the slices' reset copies assert at the third, and the
slices' flops are reset at the fourth. On release, the core reset rises at the
fourth edge (the fifth if the synchronizer misses one), ``l2_ready`` rises at
the fifth and the slices leave reset one edge later. The minimum length of 16
cycles covers these pipelines with margin.

No port accepts a transfer while the logic behind it is in reset: ``l2_ready``
is low from the first ``clk`` edge at which the core reset reaches the ingress
until the edge after it is released. A beat taken between the assertion of
``rst_n`` and that edge is lost with the rest of the traffic in flight.

Test modes
----------

=============  ============  ===========  ===================================================
mode           ``clk``       ``scan_en``  what is live
=============  ============  ===========  ===================================================
``func``       943 ps        0            decoding; TAP-driven test controls at reset values
``shift``      10 ns         1            scan chains
``capture``    943 ps        0            launch-on-capture at speed, ``test_mode`` = 1,
                                          ``rst_n`` held inactive
``mbist``      943 ps        0            March C- on all 12 memories at speed
``tap``        943 ps        0            TAP instructions and data scans, with the TAP's
                                          outputs into the core live
=============  ============  ===========  ===================================================

The slice has the first four modes.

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
level's wires, with the three exceptions of the slice interface.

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
balanced to the slices' leaf arrival.

Flops and clock buffers are RVT or LVT. SLVT is kept for the few critical
gates, because flops alone are over a quarter of a slice's cells and the share
of SLVT cells must stay at or below 25%.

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

In each slice the input buffer and decode sit at the north edge, beside the
``in_`` pins. The two macros are flush with the east edge with their pins
facing west, the color list above the index map. The register file, gather
and output register sit at the south edge, beside the ``out_`` pins.

Utilization counts cells, taps and macros over the core area of the routed
database. The slice outline is sized from the scan netlist's area plus the
growth from hold buffers (about five for each SRAM input), the clock tree and
timing repair, so that the routed slice lands at 53%. The four tile-buffer
macros (5 mW each in 281 um2) are spread along the north band rather than
grouped under one bump.

======  ==============  ==============================================================
level   signal layers   supply
======  ==============  ==============================================================
slice   M1 to M5        M1 and M2 rails, M5 straps, which are the slice's supply pins
top     M1 to M7        M6 and M7 straps over the slices join their M5 pins; M8 and M9
                        carry power only, fed from the bump array
======  ==============  ==============================================================

Power and IR drop
-----------------

Supply comes from one array of bumps at 50 um pitch over the top level, VDD and
VSS alternating, so the bumps of one rail are about 71 um apart. On a die of
about 425 x 213 um that is 32 bump sites, 16 for each rail. Each bump is
modeled as feed points on the M9 straps under a 16 um pad at its real site.

The requirement is a static drop of at most 3% per rail at 1.25 times the power
of all slices decoding 32-color tiles with the widest residuals. Static drop is
linear in current, so this is 2.4% at the workload's own power, which is what
sign-off measures. It is split as 2.0% for the top level (bumps to the slices'
M5 pins and the top's own cells) and 0.4% inside a slice, where the drop from
the M5 straps to the cells is small. Each SRAM macro counts as 5 mW.
