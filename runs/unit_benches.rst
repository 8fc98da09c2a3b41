Unit testbenches in the test command
====================================

The unit testbenches under ``tb/unit`` had no make target and were not part of
``make ci``. ``make unit-benches`` now runs every one of them in the simulator
(see ``tools/README.rst``), each run under a time limit of 120 s, and prints
one line a run. A run passes only with exit status 0, its bench's own pass line,
no line that begins with ``ERROR:``, ``FATAL:`` or ``FAIL``, and, for the gather
runs, the ``FIGURE gather_lanes`` line of the lane count that was asked for.
A bench that does not build fails its runs with the simulator's first error.
The target works in ``build/unit/runs`` and is a step of ``make ci``.

Runs
----

The whole target took 9 s (10 s as a CI step) on 4 threads.

=======================  ===========================  ================================================  =======
run                      settings                     result                                            time
=======================  ===========================  ================================================  =======
mbist                    ``+mbist_hex`` (the model's  pass, both good and both stuck signatures equal   0.1 s
                         signatures)                  to the model's
tap                      ``+mbist_hex``               pass                                              1.0 s
decode, seeds 1 to 3     ``+seed=N``                  pass, 96 tiles, 32-color tiles 32 cycles apart    0.4 s
gather, 8 lanes,         ``GATHER_LANES=8``           pass, 600 tiles, 32 cycles a tile, 4 cycles from  0.8 s
seeds 1 and 2                                         read to sample
gather, 4 lanes,         ``GATHER_LANES=4``           pass, 600 tiles, 64 cycles a tile, 5 cycles from  1.2 s
seeds 1 and 2                                         read to sample
top units, seeds 1       registers start at 0         pass, 8.00 cycles a tile sustained                0.9 s
and 2
=======================  ===========================  ================================================  =======

Faults in the benches
---------------------

The first runs failed on three faults of the benches, not of the RTL.

The top units bench cleared its model (the L2 queue and the expected tiles) in
the time step that asserted its reset. The L2 driver and the ROP checker act on
the same clock edge, and their order within a time step is free. In the
simulator the checker ran after the clearing and reported ``FAIL stream 0: beat
with no tile expected`` on each of the four streams when a reset came in
traffic. Verilator had run them in the other order. The model is now cleared at
the end of the reset.

The same bench released its force on ``mbist_run`` before the core reset, so
the stand-in slices saw their cut tiles go on without ``mbist_run`` for four
cycles (``gap inside a tile``). In the design ``mbist_run`` falls only with the
core reset, a cycle before the slices' reset. The force is now released eight
cycles into the reset. The bench still passes in Verilator
(``tb/unit/top_units/run.sh``).

This bench also needs its registers to start at 0. From unknown, every RTL
assertion failed in the first cycles, because their ``disable iff`` reads the
pipelined core reset, which is unknown until the reset has passed through.

The TAP bench started ``trst_n`` at 0 at time 0, and whether the controller
sees that as a falling edge depends on the order in which processes start.
After the processes of the new test were added, the controller stayed unknown
until the first ``tck`` edge, and the state diagram check failed with ``step 0
state 0, expected 1``. ``trst_n`` now falls at 5 ns.

ERROR_COUNT during increments
-----------------------------

The TAP bench now keeps the error count on ``clk`` in Gray code, as the ingress
does, and each bit reaches its synchronizer after a delay of its own, drawn for
every read between 0 and 0.9 ns, inside the crossing's bound of one ``clk``
period. It reads ``ERROR_COUNT`` 313 times while increments land on ``clk``
edges at a known offset from the scan's start. The offsets sweep the first
three ``tck`` edges of the scan (the synchronizer's sample, entry to and exit
from Capture-DR) from 1.5 ns before to 1.5 ns after in 50 ps steps, 40 ns
before to 80 ns after the start in 1.33 ns steps, and 40 bursts of 64
increments on successive ``clk`` edges cover the same edges. Every read must be
a count that the register held in that time (before or after a single
increment) and no read may be below the one before. The count wraps through
zero on the way. With seed 1 there were 212 reads of the count before the
increment, 62 after and 39 inside a burst. Bits were still on their way at the
first, second and third ``tck`` edge of 30, 23 and 16 reads.

To see that the test catches a crossing that is not Gray-coded, we ran once a
copy of the bench in which the ``clk`` register counts in binary, each binary
bit crosses with its delay, and the result is converted to Gray code at the
TAP's input. That is the same as synchronizing the binary bits. The copy
failed with 7 wrong reads, all where the increment landed less than 1 ns
before the synchronizer's sample::

    ERROR: ERROR_COUNT read 187 with the count going from 185 to 186, increments 9.10 ns after the scan start
    ERROR: ERROR_COUNT read 188 with the count going from 189 to 190, increments 9.30 ns after the scan start
    ERROR: ERROR_COUNT read 197 with the count going from 191 to 192, increments 9.40 ns after the scan start
    ERROR: ERROR_COUNT read 198 with the count going from 195 to 196, increments 9.60 ns after the scan start
    ERROR: ERROR_COUNT read 198 with the count going from 199 to 200, increments 9.80 ns after the scan start
    ERROR: ERROR_COUNT read 255 with the count going from 190 to 254, increments -44.00 ns after the scan start
    ERROR: ERROR_COUNT read 191 with the count going from 126 to 190, increments 8.50 ns after the scan start
    7 errors
    FAIL cdec_tap_tb

The copy was not kept.

Failing case
------------

``make unit-benches-fail`` applies ``tests/cases/unit_ingress_binary_count.sed``
to a copy of ``rtl/cdec_ingress.sv`` in ``build/unit/case``, so that the
ingress counts dropped packets in binary on its Gray-coded register, and the
top units run must fail on its error count. It does::

    FAIL  top_units_seed1  0.7 s  (exit status 1: FAIL directed: error count 5, expected 7; ...)
    FAIL directed: error count 5, expected 7
    unit_benches: tests/cases/unit_ingress_binary_count.sed fails top_units_seed1, as expected

Not done
--------

``GATHER_LANES`` = 4 is still not simulated at the top. ``cdec_top`` has no
parameter that reaches the slices, and a parameter given to the simulator
reaches only the testbench's own module, so the top testbench can't be built
with 4 lanes without a change to the frozen RTL. The unit testbenches run in
the simulator only. Verilator was run on the top units bench alone.
