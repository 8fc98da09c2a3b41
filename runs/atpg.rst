Stuck-at pattern generation
===========================

Until now no pattern generation had been run, so the stuck-at coverage of the
scan test, its pattern count and the faults lost in front of and behind the
SRAMs were not known. ``make atpg-cdec_slice`` now builds a model of the
capture cycle in test mode from the routed slice netlist and the kit's Liberty
functions, and generates and grades a pattern set for it
(``scripts/atpg_model.py`` and ``scripts/atpg.cpp``, described in the test
description, section "Stuck-at patterns"). The netlist was the release run's
routed slice, SHA-256 ``5034a4ef...``, the same file as
``build/signoff/cdec_slice/layout/final.v``.

Result
------

::

  atpg: collapsed stuck-at faults 217567 (uncollapsed 269322)
  atpg:   detected                      160800  (uncollapsed 204173)
  atpg:   detected by the chain test     27060  (uncollapsed 28236)
  atpg:   tied                            4030  (uncollapsed 6012)
  atpg:   unobservable                    4106  (uncollapsed 9120)
  atpg:   redundant                      21571  (uncollapsed 21781)
  atpg:   aborted                            0  (uncollapsed 0)
  atpg: fault coverage 86.35%, test coverage 100.00% (capture alone: 73.91% and 85.60%)
  atpg: patterns 3372 after compaction, chain test 16 blocks of shift cycles
  atpg: run time 462.9 s (random 13.5 s, deterministic 446.1 s)
  atpg check: 3372 patterns, 30567180 responses compared, 0 mismatches in 0 patterns

Every fault was decided, so the test coverage is 100%. The fault coverage
stops at 86.35% mainly because synthesis left 6,693 cells with two pins on
one net, whose tied pins give 20,945 faults that cannot change their cell's
output. The read-data masks and what they feed make 5,367 faults untestable,
and 2,497 faults feed only the SRAM inputs, which scan does not observe.

Runs
----

The first run sent every fault that random patterns left to the solver, and
the solver spent 1,304 s proving 39,706 of them untestable. Most were the scan
inputs, which ``scan_en`` at 0 blocks inside the flop's multiplexer, and the
tied pins above. The local checks did not see either, because they treated a
cell's inputs as independent and unknown. Each cell is now enumerated over its
distinct input nets before the solver runs, so both groups are found in
microseconds.

That change brought a fault in the checks to light. In a run of the new
version, 70 faults that the first run had detected were called unobservable.
One example is ``_26543_/Y`` stuck at 1, an XOR whose output is 0 in test
mode and drives both ``A2`` and ``A3`` of an ``AO32``. Each pin alone is
blocked by the other one's constant, but the stuck net changes both. The net
check now moves every pin on the net together. A fault that flips a constant
can also upset the constants that block it further on, so such faults now go
to the solver on their whole cone, and the final fault simulation runs every
fault called untestable and fails if one is detected.

==============================  ===========  ===========  ===========
figure                          first run    local        net check
                                             checks       fixed
==============================  ===========  ===========  ===========
threads                         4            6            6
faults left after random        50,031       10,953       12,076
faults sent to the solver       42,930       5,644        6,776
proven untestable there         39,706       628          1,751
detected (capture)              160,800      160,730      160,800
patterns after compaction       3,185        3,370        3,372
run time                        1,325 s      502 s        463 s
==============================  ===========  ===========  ===========

Top
---

``make atpg-cdec_top`` ran next on the release run's routed top (SHA-256
``5b917002...``) with the same slice netlist, flat, in 52 minutes on 6
threads. The model traced 16 chains of 2,408 or 2,409 flops, as the chain
trace gives them.

::

  atpg: collapsed stuck-at faults 933378 (uncollapsed 1176496)
  atpg:   detected                      682214  (uncollapsed 879983)
  atpg:   detected by the chain test    120401  (uncollapsed 126065)
  atpg:   tied                           18087  (uncollapsed 27644)
  atpg:   unobservable                   24521  (uncollapsed 53553)
  atpg:   redundant                      88144  (uncollapsed 89216)
  atpg:   aborted                           11  (uncollapsed 35)
  atpg: fault coverage 85.99%, test coverage 100.00% (capture alone: 73.09% and 85.00%)
  atpg: patterns 12566 after compaction, chain test 16 blocks of shift cycles
  atpg: run time 3067.2 s (random 68.1 s, deterministic 2970.4 s)
  atpg check: 12566 patterns, 497450242 responses compared, 0 mismatches in 0 patterns

The printed test coverage is rounded, since 11 faults were aborted, so it is
99.999%. Five ran over the limit of 20,000 conflicts, and six had patterns
that relied on the value of a TAP flop, which is unknown with ``tck``
stopped, and fault simulation did not confirm them. The run used 392% of the
6 threads, because each batch of 96 faults waits for its slowest cone. The
pattern count is 3.7 times the slice's, as cubes of the four slices meet only
within a batch, so a merge across batches would shorten the top's test.

Checks
------

``make atpg-capture`` loads the first 64 patterns through the four chains of
the routed slice netlist in the simulator, with the kit's cell models, pulses
capture once and unloads. All 580,160 port and chain values equalled the
pattern set's. Against the same netlist with its first ``AND2x2`` made an
``OR2x2`` (``tests/cases/atpg_changed_gate.sed``), ``make atpg-fail`` read
the pattern set back with 28,102 mismatches in 1,671 patterns, and ``make
atpg-capture-fail`` found 446 mismatches in the simulator.

Not checked
-----------

The capture run covers 64 of the slice's 3,372 patterns, without delays and
with one capture pulse, and none of the top's. The credit for the chain test comes from a shift cycle of the
model and not from a simulated chain test. No transition fault model was run.
