Lakelet-CDEC interface
======================

This page gives what is seen at the ports and registers of ``cdec_top`` and
``cdec_slice``, fully enough to verify the block from. Packet and sample
formats are in the specification (*Lakelet-CDEC specification*, sections
"Tile format" and "Output samples").

Streams
-------

Every stream (L2, the four ROP streams, and the slice's ``in_`` and ``out_``)
moves one beat in a cycle in which valid and ready are both high. A sender
holds valid, data and last from the cycle it raises valid until the beat
moves. The only exception is reset: the core reset drops the ROP valids (and a
slice's ``out_valid``) without a transfer, so a receiver must discard a tile
whose beat 31 it has not seen when reset comes.

L2 ingress
~~~~~~~~~~

``l2_ready`` comes from a flop. It is high while the ingress skid buffer has a
free entry, the core is out of reset and no MBIST run has started. Packets are
parsed in order. Tiles and configuration packets share one sequence: a
configuration packet sets the settings of every tile that follows it, and of
no tile before it, whatever the tiles' positions in the buffer or the slices.

ROP streams
~~~~~~~~~~~

``ropN`` carries the tiles that dispatch gave slice N, that is tiles N, N + 4,
N + 8, ... of the accepted tiles, counting from 0 after reset. Each tile is 32
beats, the last with ``ropN_last``. Between the ROP pins and each slice there
is a register slice of two entries with a registered ready, so ``ropN_valid``,
``ropN_data`` and ``ropN_last`` come from flops and ``ropN_ready`` goes straight
into one. With ``ropN_ready`` held high the block delivers one tile every 8
cycles over the four streams (one every 32 cycles on each).

Slice ports
~~~~~~~~~~~

``in_ready`` is a credit for one whole tile. Dispatch starts a tile to a slice
only in a cycle in which the top's copy of ``in_ready`` is high, and then sends
the tile's beats in consecutive cycles without looking at ``in_ready``. The
slice can take a tile in each of its two input halves; it lowers ``in_ready``
within three cycles of a tile's first beat when no second half is free, and
raises it again in the cycle after the decoder has read the whole of a half.

``out_ready`` drives the enables of the slice's two-entry output skid buffer
directly. ``out_valid``, ``out_data`` and ``out_last`` come from its flops.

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
       free again before the next color lands in it. Four writes and four reads
       fit in each tile's 32 cycles, so the list load always ends before the
       register file banks swap.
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
     - A dropped tile leaves its slot free for the next packet; a dropped
       configuration packet changes nothing. Either adds one to the error
       count.
   * - TAP readout and core reset
     - ``MBIST_RESULT`` reads the ``tck``-domain copy only. A core reset
       clears the pass flags together with done, and the ``tck`` side sees done
       fall two or three ``tck`` cycles later, so a copy taken in between reads
       as failing. The copy's done bit is low within four ``tck`` cycles of the
       core reset. "Done, all passing" is never read
       after a run with a failing macro.
   * - MBIST start and traffic
     - From the cycle the run starts, ``l2_ready`` is low and the ROP valids
       are low until the next core reset. Tiles in the buffer or in the slices
       are lost. The memories hold test data at the end, so the core must be
       reset before traffic.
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
       returns the count before or after any one increment.
   * - ``TEST_MODE`` and traffic
     - ``test_mode`` bypasses the reset synchronizer and forces SRAM read data
       to zero. It is for scan test only; decoding with it set is not
       defined.
