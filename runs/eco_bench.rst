Release 1.1 testbench: the error count's hold at 255
=====================================================

In release 1.1 ``ERROR_COUNT`` stops at 255 and stays there until ``rst_n``
clears it. The testbench change is the patch ``eco/cdec_top_tb.patch``, which
``make eco-sources`` applies with the ingress patch to the copy under
``build/eco/src``. The ECO's bench list keeps the twelve runs of release 1.0
and runs the errors test as ``+test=errors +saturation``, so the saturation
sequence follows the errors test in the same run and the list stays at twelve.

The saturation sequence rebuilds the workload case (64 tiles of 8 beats) with
three to nine dropped packets in front of each tile. Each drop is one of the
three kinds, picked at random: ``l2_last`` before beat ``beats_m1``, no
``l2_last`` at beat ``beats_m1`` (one to three beats more), or kind 2 or 3
with a correct, short or long framing. Tile and configuration headers are both
used, and every dropped header has both settings bits set, so a configuration
packet that was not dropped would change the samples of the tiles after it.
Dropped packets reach no slice, so the workload's expected ROP beats still
hold and every tile is checked sample by sample. The first stream is read with
L2 held after drops 1, 100, 253, 254, 255, 256, 257, 300, 301 and the last.
After a core reset the count must read 0. A second stream is read back to
back while packets arrive, with L2 slowed down between 200 and 300 drops so
that reads fall close to 255. Such a read must lie between the bench's counts
four ``tck`` cycles before the scan and after it, held at 255, and must not
be lower than the read before. Last, the errors case is played after a core
reset and must read 3.

Cause of a change to the errors test
------------------------------------

The drops case of the errors test drops 260 packets (four, then 256 one-beat
packets of a reserved kind), so release 1.0's bench expects the count to wrap
to 4. On the patched RTL with the unpatched bench the errors run failed::

  ERROR 8530.000 ns, clk cycle 9046: ERROR_COUNT 255 after the drops case, which wraps the counter, expected 4

The patched bench therefore expects the held count, the bench's own framing
count limited to 255, wherever it reads ``ERROR_COUNT``. The model's wrapped
count is still compared with the bench's count modulo 256. Below 255 drops
the expectation is the one of release 1.0, and the only reads past 255 drops
in the existing tests are those of the drops case in the errors test, which
now expect 255.

Runs
----

All runs used 4 threads and the sources of ``make eco-sources``.

=================================================  ======  ===========================================================
run                                                time    result
=================================================  ======  ===========================================================
``--only lock,design,bench``, out                  93 s    pass, 12 of 12 runs, the errors run with ``+saturation``
``build/eco_bench/bench``                                  in 0.92 s of 30 µs simulated
``--only lock,design,bench,coverage,mutants``,     668 s   pass, lines 849 of 849 and branches 438 of 438, mutants
out ``build/eco_bench/mutants``                            28 of 30 and 20 of 20 in control logic
``make eco-bench-mutants``                         18 min  12 of 12 mutants of the saturation term caught
``make eco-bench-fail``                            99 s    pass, the saturation run fails on release 1.0's RTL
=================================================  ======  ===========================================================

The saturation run printed::

  saturation stream: 2269 L2 beats, 392 dropped packets, 64 good ones
  saturation stream: 2202 L2 beats, 374 dropped packets, 64 good ones
  saturation in traffic: 31 reads, 7 with the count changing between 250 and 260, 12 beyond 256 drops with L2 running

The mutants check drew none of its 50 mutants in the saturation term (the one
in the ingress was ``pop`` stuck at 0, caught by ``+test=config``). Its two
survivors lie in ``cdec_header_decode`` and ``cdec_mbist_controller``, which
the ECO does not touch. So ``make eco-bench-mutants`` runs the saturation run
on twelve mutants of its own in the patched ingress, one bit each of the
compare, its constant and the enable term.

=============================  =========================================================================
mutant                         first error of the saturation sequence
=============================  =========================================================================
full term stuck at 0           ``ERROR_COUNT 0 with L2 held after drop 256 of 392, expected 255``
full term stuck at 1           ``ERROR_COUNT 0 with L2 held after drop 1 of 392, expected 1``
``!error_count_full``          ``ERROR_COUNT 0 with L2 held after drop 1 of 392, expected 1``
inverted
``==`` made ``!=``             ``ERROR_COUNT 0 with L2 held after drop 1 of 392, expected 1``
255 made 254                   ``ERROR_COUNT 254 with L2 held after drop 255 of 392, expected 255``
255 made 253                   ``ERROR_COUNT 253 with L2 held after drop 254 of 392, expected 254``
255 made 251 to 127            the count held at the mutated value after drop 253, expected 253
=============================  =========================================================================

Every mutant also failed the errors test before the saturation sequence began,
on the errors case or the drops case, because both now expect the held count.

On release 1.0's RTL the saturation run failed with 20 errors, the first of
them in the drops case. Some lines of its log::

  ERROR 8530.000 ns, clk cycle 9046: ERROR_COUNT 4 after the drops case, which fills the counter, expected 255
  ERROR 14090.000 ns, clk cycle 14942: ERROR_COUNT 0 with L2 held after drop 256 of 392, expected 255
  ERROR 14650.000 ns, clk cycle 15536: ERROR_COUNT 1 with L2 held after drop 257 of 392, expected 255
  ERROR 15470.000 ns, clk cycle 16405: ERROR_COUNT 44 with L2 held after drop 300 of 392, expected 255
  ERROR 24590.000 ns, clk cycle 26076: ERROR_COUNT 0 in traffic, expected 255 to 255 and at least the 254 read before

What was not run
----------------

- The bench was not run on the ECO's netlists (gates), and no whole sign-off
  run was made.
- The bench does not reach inside the design, so the Gray code's one bit a
  step and its standing still at 255 are checked only through the reads in
  traffic, which must lie between the bench's counts and never fall.
- Each stream was generated once, from the bench's fixed seed. The twelve
  saturation mutants are a hand-picked set and not the mutants check's draw.

Release 2.0
-----------

Release 2.0 has the hold at 255 in ``rtl/`` and ``tb/``, and ``eco/`` no
longer holds these patches. The run on the wrapping counter and the twelve
mutants now run on the RTL as ``make bench-saturation-fail`` and ``make
bench-saturation-mutants`` (``runs/error_count_in_rtl.rst``).
