Timed simulation of the final netlists
======================================

Every simulation of the netlists so far ran without delays. ``make sdf-sim``
runs the top's final netlist with its four slices, annotated with the cell
and wire delays and the timing checks that the timer writes as SDF from the
sign-off runs' netlists and parasitics, at SS and at FF. The timing checks
are on, and a violation makes the flop unknown. Each run passes only when
the bench passes, the checks report no violation, and every cell, path, wire
and check of the SDF found its place in the netlist.

=======  ======================================  =============================================  ====================
run      bench                                   checked                                        clocks
=======  ======================================  =============================================  ====================
tap      ``mbist_netlist_tb``, ``registers``     every TAP data register read at Capture-DR     ``tck`` 20 ns,
                                                 and 16 bits shifted through it from ``tdi``    ``clk`` 943 ps
                                                 to ``tdo``, ``TEST_MODE`` and
                                                 ``MBIST_SELECT`` written and read back,
                                                 IDCODE against the bench's 0x1CDEC001
mbist    ``mbist_netlist_tb``, ``signatures``    a start through the TAP, then done, the 12     ``clk`` 943 ps,
                                                 pass flags and signatures read through the     ``tck`` 20 ns
                                                 TAP against the model's
                                                 (``tests/cases/mbist.hex``)
scan     ``scan_shift_tb`` with                  ``test_mode`` set through the TAP, then        shift 10 ns
         ``SCAN_SHIFT_TOP``                      2,473-bit streams through all 16 chains of
                                                 2,408 to 2,409 flops, traced through the
                                                 final netlists against the chain reports
=======  ======================================  =============================================  ====================

The same runs can be pointed at other views by variables: ``TOP_SIGNOFF``
and ``SLICE_SIGNOFF`` (or the netlist and parasitics folders one by one),
``MBIST_TESTBENCH``, ``SCAN_TESTBENCH`` and ``CHECK_LABEL``. For release
2.1's top that means ``TOP_SIGNOFF=build/signoff/cdec_top-eco`` and the
patched bench copies under ``build/eco/src/tb``, which expect 0x2CDEC001.

Setup
-----

The layout program reads both final netlists, the top's SPEF and the slice's
SPEF once for each of the four slice instances, with the corner's libraries
of all three threshold voltages. It finds no cell without a timing view and
no driver without parasitics, and writes one SDF for the whole top. The
sign-off runs extract one SPEF, so SS and FF differ only by the libraries.

======  ==========================  ===================  =============================================
corner  libraries                   values taken         holds
======  ==========================  ===================  =============================================
SS      ASAP7 SS NLDM, 0.63 V,      maximum              latest delays and the larger setup limits
        100 C
FF      ASAP7 FF NLDM, 0.77 V,      minimum              earliest delays and the larger hold limits
        0 C
======  ==========================  ===================  =============================================

Both corners take the SRAMs' typical Liberty, so the SRAM delays and checks
are estimates. The SRAM models have no timing of their own, so the simulator
puts the SDF's delays and checks on the macros' pins. LVT and SLVT cells are
simulated as whole copies of the RVT models, each with its specify block.
Negative limits act through delayed inputs. The timer's OCV derate, the
clock uncertainty and the SRAMs' 10% derate are not in the SDF, so these
runs have more margin than sign-off. They check what the sign-off timing
does not see: function with the real clock trees, hold buffers and
crossings, the TAP's half-cycle ``tdo`` and the chains' lockup latches.

Every flop and latch starts unknown. The core clock stays low for the first
10 ns (``+clk_start_ps=10000``), as a tester applies reset and static inputs
first, and then runs from reset.

Inputs (SHA-256, first 16 digits): top netlist ``dfb6b6497940a83f``, slice
netlist ``f41b2c47f6aa2eb5``, top SPEF ``ddba4920e2015a61``, slice SPEF
``dcac1b7bacb38691``, all from ``build/signoff`` of release 2.0.

Timing checks left out
----------------------

Only the first flops of the synchronizers in the *Lakelet-CDEC
specification*, sections "TAP" and "Resets", lose their checks. They are
listed with their reasons in ``tests/cases/sdf_sim_checks_off.txt``. The
SDF copy of the runs leaves out their checks, so the models' limits of zero
stand and never flag. The script fails when an entry has no reason, is not
a flop, or has no checks in the SDF.

==============================================  ===============================================  ======
flop                                            reason                                           checks
==============================================  ===============================================  ======
``u_reset.sync_stage[0]``                       ``rst_n`` is released at any time against        28
                                                ``clk``
``u_mbist.u_start_sync.meta``                   the start pulse comes from ``tck``               42
``u_tap_results.u_done_sync.meta``              done comes from ``clk``                          28
``u_tap.g_error_sync[0..7].u_sync.meta``        the Gray count comes from ``clk``                28 each
==============================================  ===============================================  ======

The second flop of each synchronizer keeps its checks. The first MBIST
trial at SS, before the list existed, gave no violation at these flops
either, and the other runs were not tried without the list. Where a crossing
lands against the other clock is chance, and a first flop made unknown by
its checks would make the whole result unknown, where the chip resolves to
0 or 1 and the second flop absorbs it.

What the first runs found
-------------------------

The first MBIST run at SS started ``clk`` at time zero and gave 3,154 setup
violations, all within the first 2 ns, while flops and clock gates resolved
from unknown and the inputs' first values were still travelling through the
buffer trees. With ``clk`` held low for 10 ns there are none.

The first TAP run at SS wrote ``TEST_MODE`` with ``clk`` running and gave 3
setup violations of 1 to 4 ps at 5,850.8 ns, on ``u_slice0.u_gather``'s
``head_word[3]``, ``head_word[26]`` and ``tail_word[37]``. ``test_mode``
masks the SRAM read data and reaches those registers without a
synchronizer. The specification keeps ``test_mode`` static while it is used,
so the bench now stops ``clk`` while it changes, as a tester does. Setting
``test_mode`` with the core clock running can leave core registers unknown.

The first scan run at FF gave 5 hold violations of 1 to 3 ps on TAP flops
(``instruction[1]``, ``instruction[2]``, ``test_mode``, ``dr_shift[0]`` and
``dr_shift[20]``) at 40.08 ns, because the bench released ``trst_n`` on a
rising edge of ``tck``. Both netlist benches now release it a quarter period
away from the edges. The zero-delay runs (``make mbist-netlist``,
``mbist-netlist-wait`` and the top's scan shift) pass unchanged.

Results
-------

``make sdf-sim`` as committed in e228595, on release 2.0's sign-off runs,
both corners side by side with 4 threads each. Wall times are the
simulator's alone; each SDF took 36 s to write and is then kept while its
inputs stay the same.

=====  ======  ======  ==========  ========  ===============================================
run    corner  result  violations  time (s)  figures
=====  ======  ======  ==========  ========  ===============================================
tap    SS      PASS    0           18.5      IDCODE 0x1cdec001; 16 bits through the
                                             register in all 14 accesses; read-backs as
                                             written
tap    FF      PASS    0           26.4      as at SS
mbist  SS      PASS    0           41.6      done read 2,420 ns after the start; pass flags
                                             all 1; signatures 0x0F3D179D (register files)
                                             and 0x3993EFDB (color lists), as the model
mbist  FF      PASS    0           36.2      as at SS
scan   SS      PASS    0           841.7     16 chains, 2,473-bit streams, 0 mismatches;
                                             377 lockup latches, 11 chains inverted
scan   FF      PASS    0           865.2     as at SS
=====  ======  ======  ==========  ========  ===============================================

Release 2.1
~~~~~~~~~~~

The same runs on the 2.1 top, from its ECO sign-off run with the patched
benches (``make sdf-sim-eco``, 00:11 to 00:35 on 25 December, with the
ECO's second sign-off run of 23:21 to 00:11). Every run passed with no
timing-check violation, and the TAP and MBIST runs read ``IDCODE`` as
0x2CDEC001.

=====  ======  ======  ==========  ========
run    corner  result  violations  time (s)
=====  ======  ======  ==========  ========
tap    SS      PASS    0           8.6
tap    FF      PASS    0           11.0
mbist  SS      PASS    0           24.2
mbist  FF      PASS    0           32.7
scan   SS      PASS    0           840.0
scan   FF      PASS    0           841.7
=====  ======  ======  ==========  ========

In release run 2.1 (run record *Release 2.1 run*), ``make signoff``
started the same six runs in the background after the ECO's sign-off run
and collected them with ``sdf-sim-eco-wait``, beside the ECO's own checks.
Every run passed with 0 timing-check violations and ``IDCODE`` 0x2CDEC001;
the simulator took 11.5 and 12.6 s (TAP, SS and FF), 23.9 and 25.1 s
(MBIST) and 825.9 and 795.6 s (scan shift).

The failing cases were run on 2.0's sign-off runs only.

Failing cases
-------------

``make sdf-sim-fail`` runs each bench once on a bad input at SS. It passes
only when the bench fails and the timing checks report setup violations
where the case says. It passed in 24 minutes, beside ``make sdf-sim``.

========================================  =================  ==========  ========  =========================================
case                                      input              violations  time (s)  how it failed
========================================  =================  ==========  ========  =========================================
``sdf_sim_tap_fast_tck.txt``              ``tck`` 400 ps     68          14.8      22 setup and 46 hold at ``u_tap`` and
                                                                                   ``u_tap_results``; Capture-IR reads 0000,
                                                                                   IDCODE 0x6XX20000, 38 errors
``sdf_sim_mbist_fast_clock.txt``          ``clk`` 700 ps     1,034       41.3      all at the four color-list collars'
                                                                                   ``mismatch_q``, setup up to 15 ps short;
                                                                                   pass flags 101010101111
``sdf_sim_scan_fast_shift.txt``           shift 500 ps       642,986     1,364.1   151,675 setup and 30,108 hold on scan
                                                                                   flops, the rest at SRAM pins and clock
                                                                                   gates; every chain reads unknown,
                                                                                   37,767 mismatches
========================================  =================  ==========  ========  =========================================

The MBIST run still passes with no violation at 800 ps and at 750 ps, so
its paths have more margin than the block's worst path. ``make
flat-timing-cdec_top`` on the same sign-off runs gives 80.5 ps of setup
slack in the ``mbist`` mode at SS, with the 5% derate and 28 ps of
uncertainty. The first to fail at 700 ps is the color-list SRAM's read data
into the collar's comparator, whose delay rests on the SRAM's typical
Liberty.

A missing input, a stopped simulation (tried with a 5 s limit) and an
unknown test or corner each fail the run at once.

Not checked
-----------

* OCV derate, clock uncertainty and the SRAMs' derate, as above. The SRAMs
  are timed from their typical Liberty at both corners.
* The simulator meets negative limits by delaying the data and clock inside
  each flop. The kit's flops give several conditional checks on one pair of
  pins that share those delayed copies, and the simulator counts 203,651 of
  the 499,346 resulting offsets at SS as looser than the check's own limit.
  We have not measured by how much.
* Timing checks at the SRAM pins only report, so a violation there fails
  the run but does not corrupt the memory model.
* ``ERROR_COUNT`` reads only zero, since no run drops a packet, so the Gray
  synchronizers see a constant count.
* The crossings are taken at the phases that these clocks give. No run
  sweeps the phase of ``tck`` against ``clk``.
* The scan shift run is the slow one, 842 s and 865 s, on about one core
  whatever the thread count. ``make sdf-sim`` took 16 minutes with both
  corners side by side. Its failing case takes 23 minutes, because every
  flop turns unknown and stays busy to the end of the streams.
