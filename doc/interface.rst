Lakelet-CDEC interface
======================

Lakelet-CDEC is seen from outside as one block, ``cdec_top``, with an L2
stream in, four ROP streams out, a TAP and scan pins. Inside it, four copies of
the partition ``cdec_slice`` are hardened on their own and have ports of their
own. This page gives what is seen at the ports and registers of both levels.
Packet and sample formats are in the *Lakelet-CDEC specification*, section
"Tile format", and the reset sequence in its section "Resets".

Top-level ports
---------------

==========================  =====  ========================================================  ==============
port                        dir    use                                                       in reset
==========================  =====  ========================================================  ==============
``clk``                     in     core clock
``rst_n``                   in     core reset, asserted low, asynchronous
``l2_valid``                in     L2 beat valid
``l2_ready``                out    L2 beat accepted when both are high                       0
``l2_data[255:0]``          in     L2 beat
``l2_last``                 in     last beat of a packet
``ropN_valid``              out    sample beat valid, N = 0 to 3 (slice N)                   0
``ropN_ready``              in     ROP accepts the beat
``ropN_data[255:0]``        out    eight samples                                             not reset
``ropN_last``               out    beat 31 of a tile                                         not reset
``tck``                     in     TAP clock
``tms``                     in     TAP mode select
``tdi``                     in     TAP data in
``tdo``                     out    TAP data out, changes on the falling edge of ``tck``      0 (``trst_n``)
``trst_n``                  in     TAP reset, asserted low, asynchronous
``scan_en``                 in     scan shift enable
``scan_in[15:0]``           in     scan chain inputs
``scan_out[15:0]``          out    scan chain outputs
==========================  =====  ========================================================  ==============

"In reset" gives an output's value while the core reset (or ``trst_n``, where
named) is asserted. The reset sequence, with the edges at which ``l2_ready``
falls and rises, is in the specification, section "Resets".

Streams
-------

Every stream (L2, the four ROP streams and the slice's ``out_``) moves one
beat in a cycle in which valid and ready are both high. A sender holds valid,
data and last from the cycle it raises valid until the beat moves. The slice's
``in_`` port works on a credit instead, described below under "Tile input and
credit". The only exception to the rule is reset: the core reset drops the ROP valids (and a
slice's ``out_valid``) without a transfer, so a receiver must discard a tile
whose beat 31 it has not seen when reset comes.

L2 ingress
~~~~~~~~~~

``l2_ready`` is the register of the ingress skid buffer. It is high while that
buffer has a free entry, the core is out of reset and no MBIST run has started.
It falls on the first edge after the core reset or ``mbist_run`` is seen. The
first beat of a tile is taken from the skid buffer only when a tile-buffer slot
is free. While all 16 slots hold tiles, the skid buffer fills and ``l2_ready``
stays low until a slot is freed. Configuration and reserved packets never wait
for a slot.

Packets are parsed in order. Tiles and configuration packets share one
sequence: a configuration packet sets the settings of every tile that follows
it, and of no tile before it, whatever the tiles' positions in the buffer or
the slices.

ROP streams
~~~~~~~~~~~

``ropN`` carries the tiles that dispatch gave slice N, that is tiles N, N + 4,
N + 8, ... of the accepted tiles, counting from 0 after reset. Each tile is 32
beats, the last with ``ropN_last``. Between the ROP pins and each slice there
is a register slice of two entries with a registered ready, so ``ropN_valid``,
``ropN_data`` and ``ropN_last`` come from flops and ``ropN_ready`` goes straight
into one. With ``ropN_ready`` held high the block delivers one tile every 8
cycles over the four streams (one every 32 cycles on each).

With every ``ropN_ready`` held low the block takes 40 tiles from L2 before
``l2_ready`` stays low: 16 in the tile buffer and 6 in each slice (two in its
input halves, four in its queues), plus two beats in the ingress skid buffer.
A drop of ``ropN_ready`` costs that stream its own length. A drop of up to 32
cycles costs the other streams nothing. A longer one can fill that slice and,
because dispatch is in order, delay them as well.

Ports at reset
~~~~~~~~~~~~~~

``l2_ready`` and every ``ropN_valid`` are low from the fourth ``clk`` edge that
samples ``rst_n`` low. After ``rst_n`` rises, ``l2_ready`` rises at the fifth
``clk`` edge (the sixth if the synchronizer misses one), or at the first in
``test_mode``, where the synchronizer is bypassed.

Slice ports
-----------

=========================  =====  ===========================================================  ==============
port                       dir    use                                                          in reset
=========================  =====  ===========================================================  ==============
``clk``                    in     core clock
``rst_n``                  in     synchronous reset from the top, active low
``test_mode``              in     scan test, with SRAM read data as zero
``scan_en``                in     scan shift, and the test enable of every clock gate
``scan_in[3:0]``           in     chain inputs
``scan_out[3:0]``          out    chain outputs
``in_valid``               in     tile beat valid
``in_ready``               out    per-tile credit                                              0
``in_data[255:0]``         in     tile beat
``in_config[1:0]``         in     ``{force_alpha, swap_rb}``, valid with every beat of a tile
``out_valid``              out    sample beat valid                                            0
``out_ready``              in     ROP side accepts the beat
``out_data[255:0]``        out    eight samples                                                not reset
``out_last``               out    beat 31 of a tile                                            0
``mbist_run``              in     BIST owns the slice's memories
``mbist_clear``            in     clears the collars' fail flags and signatures
``mbist_write``            in     write the background to ``mbist_addr``
``mbist_read``             in     read ``mbist_addr`` and compare with the background
``mbist_addr[6:0]``        in     word address, ignored by a collar at or above its depth
``mbist_value``            in     background: 0 all zeros, 1 all ones
``mbist_fail[1:0]``        out    sticky mismatch flag: bit 0 color list, bit 1 index map      0
``mbist_signature[63:0]``  out    MISR signatures: 31:0 color list, 63:32 index map            0 after two
                                                                                               edges
=========================  =====  ===========================================================  ==============

Every data and handshake input goes straight into a register, and every output
comes straight from one, with three exceptions. ``clk``, ``scan_en`` and
``test_mode`` reach their loads through buffer trees only, so that every level
switches scan on the same edge. ``out_ready`` drives the enables of the slice's
output register and the valid logic of its skid entry directly (see below).
``rst_n`` fans out to the synchronous reset of every functional flop.

Tile input and credit
~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is a credit for one whole tile. Dispatch starts a tile to a slice
only in a cycle in which its registered copy of ``in_ready`` is high, and then
sends all the tile's beats in consecutive cycles without looking at
``in_ready`` again. The slice holds two tiles, one in each half of its input
buffer.

``in_ready`` is low while ``rst_n`` is low and rises at the first edge that
samples ``rst_n`` high. Counting the cycle in which a tile's first beat is at
the slice's ``in_valid`` as cycle p, ``in_ready`` is low from cycle p + 2 when
that beat took the last free half. It rises again in the cycle after the
decoder releases a half, which is cycle 32 of the schedule in the
specification, section "Decode schedule". A beat that arrives while no half
is free breaks the credit rule, and the slice's behaviour is then undefined.

Sample output
~~~~~~~~~~~~~

The slice's output is a main register that drives ``out_valid``, ``out_data``
and ``out_last``, with one skid entry behind it. ``out_ready`` only enables the
main register and updates the two valid flags. The gather pipeline above sees
the skid entry's registered flag, never ``out_ready``, so the ready loop across
the slice boundary costs no entry. A beat is delivered in every cycle in which
``out_ready`` is high and a beat is waiting, with no idle beat between tiles.

MBIST bus
---------

The MBIST controller at the top drives one command bus to the four tile-buffer
collars and to the four slices. Every command bit comes from a flop in the
controller. The slices register the bus once at their ports, so their collars
act one cycle after the top's, and register their results once more on the way
out.

===================  =====  ================================================================
signal               width  meaning
===================  =====  ================================================================
``mbist_run``        1      high from the cycle after a start until the next core reset, while
                            the collars' multiplexers give the macros to BIST
``mbist_clear``      1      a one-cycle pulse with the rise of ``mbist_run`` that clears every
                            collar's fail flag, MISR and read pipeline
``mbist_write``      1      write the background to ``mbist_addr`` in this cycle
``mbist_read``       1      read ``mbist_addr`` in this cycle and compare with
                            ``mbist_value``
``mbist_addr``       7      word address, 0 to 127 (a collar takes part below its depth)
``mbist_value``      1      background written, or expected on a read: 0 all zeros, 1 all ones
``mbist_fail``       1      per macro, sticky until ``mbist_clear`` or core reset
``mbist_signature``  32     per macro, the MISR state
===================  =====  ================================================================

At most one of ``mbist_write`` and ``mbist_read`` is high in a cycle. The
command bits (``mbist_run``, ``mbist_clear``, ``mbist_write``, ``mbist_read``)
and ``mbist_fail`` are reset by the core reset. ``mbist_addr`` and
``mbist_value`` are reset at the controller but not in the slices' port
registers. The slices' ``mbist_signature`` registers are not reset, but they
copy collar signatures that the core reset clears. The order of operations and
the collar pipeline are in the specification, section "Memory BIST".

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and the
data registers below. Test-Logic-Reset, reached by ``trst_n`` or by five
cycles of ``tms`` high, selects ``IDCODE``. Capture-IR loads 0001. Every code
not listed selects ``BYPASS``. There is no boundary register at this level, so
``EXTEST`` and ``SAMPLE/PRELOAD`` are not provided. Registers shift least
significant bit first, and ``tdi`` enters at the register's top bit.

========  ================  =====  =========================================================
code      instruction       bits   register
========  ================  =====  =========================================================
0001      ``IDCODE``        32     device identification
0010      ``TEST_MODE``     1      the ``test_mode`` control
0011      ``MBIST_START``   1      starts a memory BIST run
0100      ``MBIST_SELECT``  4      macro whose signature ``MBIST_RESULT`` returns
0101      ``MBIST_RESULT``  45     done, pass flags and the selected signature
0110      ``ERROR_COUNT``   8      dropped packets
1111      ``BYPASS``        1      bypass
========  ================  =====  =========================================================

Data registers
~~~~~~~~~~~~~~

================  ======  =====================  ==================================  ==================  =============
register          bits    field                  Capture-DR loads                    Update-DR           after reset
================  ======  =====================  ==================================  ==================  =============
``IDCODE``        0       fixed 1                1                                   none                constant
                  11:1    manufacturer           0x000
                  27:12   part number            0xCDEC
                  31:28   version                the release's, below
``TEST_MODE``     0       ``test_mode``          current value                       sets ``test_mode``  0
``MBIST_START``   0       start                  0                                   1 sends a start     0
``MBIST_SELECT``  3:0     macro index            current value                       sets the select     0
``MBIST_RESULT``  0       done                   copy of done                        none                0
                  12:1    pass flags             bit m + 1 is macro m
                  44:13   signature              selected macro's MISR state
``ERROR_COUNT``   7:0     count                  binary value of the Gray count      none                0
``BYPASS``        0       bypass                 0                                   none                0
================  ======  =====================  ==================================  ==================  =============

``IDCODE`` reads the value of the release that the die carries:

=======  ==========  =======
release  ``IDCODE``  version
=======  ==========  =======
1.0      0x1CDEC001  0x1
1.1      0x1CDEC001  0x1
2.0      0x1CDEC001  0x1
2.1      0x2CDEC001  0x2
3.0      0x3CDEC001  0x3
=======  ==========  =======

A metal revision or a new base sets a new version in bits 31:28, and the part
number and manufacturer bits stay. Release 3.0, a new base, is in development
and reads 0x3CDEC001 in its RTL. Its two speed grades (1.06 GHz and 1.2 GHz,
specification, section "Speed grades") are the same silicon and read the same
value. Releases 1.0, 1.1 and 2.0 read alike. This
is a known weakness of those releases, because their netlists differ and a
tester can't tell their dies apart by ``IDCODE``.

"After reset" is the value after ``trst_n`` or Test-Logic-Reset, except that
``ERROR_COUNT`` is cleared by the core reset, since the counter runs on
``clk``, and reads 0 after ``trst_n`` only until its synchronizers have
refilled, two ``tck`` cycles. The count holds at 255 until the core reset, so
a read of 255 means 255 or more dropped packets. Release 1.0 wrapped the count
from 255 to 0, and release 1.1 made the hold as an ECO. Macro indices are
those of the specification, section "Memory BIST". A select above 11 reads a
signature of zero.

Capture, Shift and Update act on the rising edge of ``tck`` that leaves their
state, so a data register is updated half a cycle later than the standard's
falling edge. This is invisible at the pins because no register here drives a
pin. ``tdo`` comes from a falling-edge flop and is 0 outside Shift-IR and
Shift-DR, because the block has no TDO enable.

A start is a single pulse of one ``tck`` cycle after Update-DR of
``MBIST_START`` with bit 0 set. It starts a run as described in the
specification, section "TAP", and never acts as a held level. For a ``clk``
period of up to 1.35 ns, which covers both speed grades, ``MBIST_RESULT``
reads done at every Capture-DR 93 or more ``tck`` cycles after the ``tck``
edge that leaves Update-DR of ``MBIST_START``, and not done at any Capture-DR
before the run's 1,280 operations can have ended.
``MBIST_RESULT`` reads a ``tck``-domain copy of the results, described in
the same section.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource and requests
     - outcome
   * - color-list SRAM (single port): a finished color word and a list-load
       read in one cycle
     - The write goes first and the read is issued in a later cycle. A word
       is written in the cycle after it completes, so the assembly register is
       free again before the next color lands in it. A list load's reads are
       issued in cycles 38 to 41 of its tile, where only the next tile's part
       word can fall (3 to 6 colors). The bank is ready for gather in cycle
       43 of its tile whether or not that write delayed a read, as the
       specification states (section "Gather pipeline"), so no idle beat
       follows.
   * - index-map SRAM: a decoded word written and a gather read
     - Never the same word in one cycle. The decoder launches a tile only
       while fewer than four tiles of the map are unreleased, and the gather
       side reads a tile's words only after every word of that tile is
       written.
   * - register file: a list load and the gather lanes
     - A list loads only into the bank that is not being read. A bank is
       reloaded only after its tile's last index word has passed the gather
       register.
   * - input buffer of a slice: a tile received and a tile decoded
     - A tile is received only into a free half, which the credit
       guarantees. A half is free again from the cycle after the decoder
       releases it.
   * - tile buffer: dispatch reading a slot and ingress writing one
     - A slot is written only while it is free and is read only after its
       tile has been accepted at ``l2_last``. A slot is free again from the
       cycle after its last beat is read. The two ports never address one
       slot in the same cycle.
   * - configuration packet and tiles in flight
     - The settings in force when a tile is accepted are copied into that
       slot's descriptor and sent with the tile's first beat on ``in_config``.
       A configuration packet therefore changes exactly the tiles accepted
       after it, never a tile already accepted.
   * - dropped packet and the tile buffer or settings
     - A dropped tile leaves its slot free for the next packet, and a dropped
       configuration packet changes nothing. Either adds one to the error
       count.
   * - TAP readout and core reset
     - ``MBIST_RESULT`` reads the ``tck``-domain copy only. A core reset
       clears the pass flags together with done, and the ``tck`` side sees done
       fall two or three ``tck`` cycles later, so a copy taken in between reads
       as failing. The copy's done bit is low within four ``tck`` cycles of the
       core reset. "Done, all passing" is never read after a run with a
       failing macro.
   * - MBIST start and traffic
     - From the cycle the run starts, ``l2_ready`` is low and the ROP valids
       are low until the next core reset. The run starts, and the ports stop,
       by the 32nd ``clk`` edge after the ``tck`` edge that leaves Update-DR
       of ``MBIST_START``. Tiles in the buffer or in the slices
       are lost. The memories hold test data at the end, so the core must be
       reset before traffic.
   * - MBIST start during a run
     - Ignored. A start after a finished run clears done and the pass flags
       and runs again.
   * - MBIST start and ``trst_n``
     - ``trst_n`` clears the start pulse, so a ``trst_n`` that falls within
       one ``tck`` cycle after the edge that leaves Update-DR of
       ``MBIST_START`` may lose the start.
   * - MBIST start and core reset
     - A start pulse that lies wholly within core reset is lost (the run reads
       as not done). A start level present when the core reset ends does not
       start a run.
   * - ``MBIST_SELECT`` and a finished run
     - The copy is reloaded in every ``tck`` cycle while the synchronized done
       is high, so a new select shows in ``MBIST_RESULT`` from the next
       Capture-DR on.
   * - ``ERROR_COUNT`` and packets being dropped
     - The count crosses into ``tck`` Gray-coded, so a read during traffic
       returns the count before or after any one increment. With L2 idle and
       the ROP ports ready, a dropped packet is counted within 40 ``clk``
       cycles of its last beat, and every Capture-DR of ``ERROR_COUNT`` three
       or more ``tck`` cycles after that reads the new count.
       A Capture-DR of ``ERROR_COUNT`` within three ``tck`` cycles after
       ``rst_n`` falls may read any value.
   * - ``TEST_MODE`` and traffic
     - ``test_mode`` bypasses the reset synchronizer and forces SRAM read data
       to zero. It is for scan test only, and decoding with it set is not
       defined.
