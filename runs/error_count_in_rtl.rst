Release 2.0: the error count's hold at 255 in the RTL
=====================================================

Release 1.1 kept the hold of ``ERROR_COUNT`` at 255 as patches in ``eco/``
(``runs/eco.rst``, ``runs/eco_bench.rst``). Release 2.0 takes the change into
the sources, so ``make`` builds it without a patch. The ingress gets the same
enable term as the patch had (``error_count_full`` in
``rtl/cdec_ingress.sv``), and the testbench gets the saturation sequence of the
errors run. The top's bench list runs the errors test as ``+test=errors
+saturation`` and stays at twelve runs. ``eco/`` holds no patch now, and the ECO
stage stops with a plain message until a new change is put there.

The slice's bench list keeps ``+test=errors`` without the saturation sequence.
That sequence drives the top's ingress, which is not part of the slice's
design, and its mutants and coverage are drawn from the slice's RTL alone.
Its errors run still reads the held count after the drops case.

Reference model and exact compare
---------------------------------

The reference model now holds the count at 255 too, so the drops case, which
drops 260 packets, gives 255 in ``tests/cases/drops.meta.hex`` where it gave 4
(generated again by ``model/gen_cases.py``, no other case changed). The bench
no longer compares modulo 256. After every case ``ERROR_COUNT`` must equal the
model's count, summed over the cases since the last core reset and held at 255,
and the bench's own count of framing errors, held at 255, must equal it too.
Reads in the middle of a case use the bench's own count, as before.

We saw each check fail once on a bad input:

- The new model test (``test_error_counter_holds_at_255``) on a copy of the
  model with the wrapping counter failed with ``AssertionError: 0 != 255 : 256``,
  and the two tests of the generated files failed with it.
- The top's errors run with the wrapping model's ``drops.meta.hex`` (4) on a
  copy of the project failed with::

    ERROR 8530.000 ns, clk cycle 9046: ERROR_COUNT 255 after the drops case, which fills the counter, expected 4
    ERROR 8530.000 ns, clk cycle 9046: the bench counts 260 framing errors after the drops case, which fills the counter, the model 4

- The top units bench, whose error counter case now expects 254 after 254
  drops and 255 after 260, failed on the wrapping counter with ``FAIL held:
  error count 4, expected 255``.

Saturation run on the RTL
-------------------------

The checks of release 1.1's testbench move to the RTL.
``make bench-saturation-fail`` applies ``tests/cases/error_count_wraps.patch``,
the counter as release 1.0 had it, to a copy of ``rtl/`` and runs the errors
run with ``+saturation`` alone. It must fail at the read held after drop 256.
``make bench-saturation-mutants`` runs the same run on twelve mutants of the
hold term. ``SATURATION_OUT`` sets their folder.

On the wrapping counter the run failed with 20 errors, as on release 1.0's
RTL before::

  ERROR 8530.000 ns, clk cycle 9046: ERROR_COUNT 4 after the drops case, which fills the counter, expected 255
  ERROR 14090.000 ns, clk cycle 14942: ERROR_COUNT 0 with L2 held after drop 256 of 392, expected 255
  ERROR 24590.000 ns, clk cycle 26076: ERROR_COUNT 0 in traffic, expected 255 to 255 and at least the 254 read before

Every mutant was caught. The first error of the saturation sequence is the
same as in release 1.1's run, and the errors test before it had already failed.

=============================  =========================================================================
mutant                         first error of the saturation sequence
=============================  =========================================================================
full term stuck at 0           ``ERROR_COUNT 0 with L2 held after drop 256 of 392, expected 255``
full term stuck at 1           ``ERROR_COUNT 0 with L2 held after drop 1 of 392, expected 1``
hold term inverted             ``ERROR_COUNT 0 with L2 held after drop 1 of 392, expected 1``
``==`` made ``!=``             ``ERROR_COUNT 0 with L2 held after drop 1 of 392, expected 1``
255 made 254                   ``ERROR_COUNT 254 with L2 held after drop 255 of 392, expected 255``
255 made 253                   ``ERROR_COUNT 253 with L2 held after drop 254 of 392, expected 254``
255 made 251 to 127            the count held at the mutated value after drop 253, expected 253
=============================  =========================================================================

Runs
----

All runs used 4 threads.

============================================  ======  =====================================================
run                                           time    result
============================================  ======  =====================================================
top sign-off, ``--only lock,design,bench``    122 s   PARTIAL: lock 2 of 2, design 14 of 14, bench 16 of 16
slice sign-off, ``--only lock,design,bench``  125 s   PARTIAL: lock 2 of 2, design 14 of 14, bench 15 of 15
model tests                                   1 s     36 tests, all pass
``make unit-benches``                         8 s     11 of 11 runs pass
``make unit-benches-fail``                    1 s     fails ``top_units_seed1`` as it must
``tools/x_check.sh``                                  20,000 checks, 0 unknown
the same, ``x_check_no_reset.patch``                  ``rop0_valid`` unknown, as it must
``make bench-saturation-fail``                142 s   passes, the run fails on the wrapping counter
``make bench-saturation-mutants``             20 min  12 of 12 caught
``make eco-sources``, no patch                        copy equal to ``rtl/`` and ``tb/``
============================================  ======  =====================================================

The saturation run printed the same streams as in release 1.1::

  saturation stream: 2269 L2 beats, 392 dropped packets, 64 good ones
  saturation stream: 2202 L2 beats, 374 dropped packets, 64 good ones
  saturation in traffic: 31 reads, 7 with the count changing between 250 and 260, 12 beyond 256 drops with L2 running

What was not run
----------------

Coverage, mutants and the netlist runs of sign-off were not run here, and no
layout was built from the changed RTL. The ECO stage was checked only for its
plain stop with no patch and for a copy with one patch applied, not through
synthesis.
