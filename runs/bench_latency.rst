Top testbench without internal latencies
========================================

The top-level testbench is locked for the layout work of release 3.0, whose
1.2 GHz grade may add a pipeline stage inside a slice or in the top. So the
bench must check at the ports only content, order, handshakes, rate and the
latency bounds that the specification and the interface state, and no stage's
own latency. We read the whole bench for every check, wait, time-out and
sampling point that counts cycles between two events, and sorted each one by
what it rests on.

Most rest on stated bounds: the 16-cycle minimum of ``rst_n`` and the edges
at which ``l2_ready`` and the ROP valids fall and rise around it
(specification, section "Resets", and interface, section "Ports at reset"),
the drop loss of a ROP stall (interface, section "ROP streams"), and the
measured rate against the rate that the specification derives. The case files
hold ordered beats and counts, with no cycle stamps.

One group rested on an internal length. The MBIST runs polled for done from
1,280 ``clk`` cycles after the start for up to about 10,000 cycles, and the
five checks that no run had started waited 1,280 to 1,480 cycles, both taken
from the run's own length of 1,296 cycles. A controller that set done 1,000
cycles late passed. The bench now reads done at the Capture-DR 90 ``tck``
cycles after Update-DR of ``MBIST_START`` (the IR scan and the 80 cycles in
Run-Test/Idle of the test program, *Lakelet-CDEC scan and memory BIST*,
section "Waiting for done"), and the five checks wait for the same point. The
interface now states that bound, and the two other margins that the bench
keeps: the ports stop by the 32nd ``clk`` edge after Update-DR of
``MBIST_START``, and a dropped packet shows in ``ERROR_COUNT`` within 40
``clk`` cycles and three ``tck`` cycles.

Runs
----

``make bench-added-stages`` runs every bench run on copies of ``rtl/`` with one
register stage added, each with its handshake kept, with ``clk`` at 0.943 and
at 0.833 ns. ``make bench-latency-fails`` runs one bench run on copies that
break a promise at the ports, and expects it to fail with a given first error.
Both read the patches in ``tests/cases/`` and ran on main at commit 93d6de1 on
25 December (each copy is a ``signoff run --only design,bench`` of its own).

====================================  ==============================  ========================================
copy                                  bench run and period            result
====================================  ==============================  ========================================
``slice_output_stage`` (a second      every run, 0.943 and 0.833 ns   PASS, PASS
skid buffer on the slice's output)
``top_output_stage`` (a second        every run, 0.943 and 0.833 ns   PASS, PASS
register slice per stream)
``dispatch_stage`` (a stage on the    every run, 0.943 and 0.833 ns   PASS, PASS
beat bus, with a hold-off of seven)
``mbist_done_late`` (done 1,000       ``+test=mbist``                 FAIL, "MBIST_RESULT reads not done 90
cycles late)                                                          tck cycles after Update-DR of
                                                                      MBIST_START"
``mbist_start_on_zero``               ``+test=mbist``                 FAIL, "reads done after MBIST_START with
                                                                      0"
``mbist_start_level``                 ``+test=mbist``                 FAIL, "reads done after core reset"
``slice_output_stage_half_rate``      ``+test=config``                FAIL, "configuration packets slow the
                                                                      block to 16.00 cycles per tile"
``slice_output_stage_drops_beats``    ``+test=backpressure``          FAIL, a sample mismatch in case workload
``dispatch_stage_short_holdoff`` (a   ``+test=random``                FAIL, a sample mismatch in case
hold-off of five, the input buffer's                                  single_beat
assertion taken out)
====================================  ==============================  ========================================

The unchanged bench had already passed on the three stage copies. Of the
faults, it missed only the late done, which the change above catches.

IDCODE of release 3.0
---------------------

The bench expects ``IDCODE`` 0x3CDEC001, release 3.0's value. ``make
bench-idcode-fail`` runs the bench's ``tap`` run on release 2.0's RTL (commit
75f0669, taken from the repository's history) and must see it fail at the
first ``IDCODE`` read. At commit 4e111b9, with the bench above, it did:

::

    ERROR 810.000 ns, clk cycle 859: IDCODE 1cdec001 read after power-up, not 3cdec001
    bench-idcode-fail: the testbench fails on release 2.0's RTL as it must

Known weaknesses
----------------

- The bench reads done 90 ``tck`` cycles after the start, so it fails a run
  that needs longer. That holds for ``clk`` up to about 1.35 ns.
- The start pulse is tried at several release points of the core reset, and
  either outcome is taken at each, so a start taken as a level at a late
  point is not caught there. The level fault above fails another check.
- A block at half rate is caught only by the configuration run's rate check,
  whose message names configuration packets.
- The check that done reads low after a core reset samples about one ``tck``
  cycle later than the four cycles that the interface states.
- The 200-cycle quiet window of the all-ports-stalled case is a margin with no
  stated bound.
- The bench was run on ``rtl/`` itself at 0.833 ns only through the stage
  copies.
