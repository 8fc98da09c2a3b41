Lakelet-CDEC scan and memory BIST
=================================

Lakelet-CDEC (``cdec_top``, with four copies of the hardened partition
``cdec_slice``) is tested in three ways. Full scan covers every flop on
``clk`` except the reset synchronizer, in 16 chains that each run through one
slice and then through a segment of the top level's own flops. Memory BIST
runs March C- at speed on the twelve SRAMs and keeps a pass flag and a 32-bit
signature for each. An IEEE 1149.1 TAP on ``tck`` sets the test mode, starts
MBIST and reads its results. This page gives what test engineering needs to
write scan patterns and an MBIST program for the block. The design is in the
*Lakelet-CDEC specification* and what is seen at the pins in the
*Lakelet-CDEC interface*.

Each figure below names its source, using these short names.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - source
     - what it is
   * - routed netlists
     - the netlists of the last sign-off run of each level,
       ``build/signoff/cdec_slice/layout/final.v`` and
       ``build/signoff/cdec_top/layout/final.v``
   * - chain trace
     - ``scripts/chain_description.py`` run on the routed netlists against
       the chain reports of the placed levels
   * - scan shift run
     - ``make scan-shift-cdec_top`` and ``make scan-shift-cdec_slice``, which
       trace the chains on the placed levels, shift a stream through each one
       and leave their tables in ``build/scan_shift/``
   * - model
     - ``python3 model/cdec_mbist.py``, the reference model of the collars.
       ``model/gen_cases.py`` writes its good and stuck signatures to
       ``tests/cases/mbist.hex``
   * - MBIST netlist run
     - ``make mbist-netlist``, the TAP sequence of ``tb/mbist_netlist_tb.sv``
       on the routed netlists, once clean and once with the read data of
       macro 9 stuck at zero
   * - MBIST wait run
     - ``make mbist-netlist-wait``, three more scenarios of the same
       testbench on the routed netlists: the Capture-DR of ``MBIST_RESULT``
       at the 65th and at the 66th ``tck`` edge after the start, a core reset
       in the middle of a run followed by a new start, and a run with
       ``test_mode`` at 1. The figures of both MBIST runs on this page are
       from 23 December 2026, on the routed netlists of the clean-checkout
       sign-off run at commit 2eacb1d (the same files, by SHA-256, as in
       ``build/signoff/``), with ``SIGNOFF_OUT`` set to that run's sign-off
       folder
   * - pattern run
     - ``make atpg-cdec_slice`` (and ``make atpg-cdec_top``): stuck-at
       pattern generation on the routed netlists with
       ``scripts/atpg_model.py`` and ``scripts/atpg.cpp``, leaving the model,
       report, undetected faults and patterns in ``build/own_checks/atpg/``.
       The figures on this page are from 23 December 2026, on the routed
       netlists of the clean-checkout sign-off run at commit 2eacb1d (the
       same files, by SHA-256, as in ``build/signoff/``), with 6 threads
   * - rebuild pattern run
     - ``make atpg-cdec_slice`` on the routed slice of the rebuild of release
       2.0 at commit dc1df60 (``ATPG_NETLIST_cdec_slice`` set to the flow's
       ``6_final.v``), with 4 threads
   * - rebuild scan shift run
     - the scan shift run on the placed levels of the same rebuild
   * - capture run
     - ``make atpg-capture``, the first 64 patterns of the pattern run
       loaded through the four chains of the routed slice netlist, captured
       and unloaded in the simulator (``tb/atpg_capture_tb.sv``)
   * - bench
     - the top-level testbench on RTL in the top's last sign-off run, with
       ``+test=mbist``, ``+test=mbist_fault`` and ``+test=tap_reset``
   * - saturation run
     - the top-level testbench's errors run with ``+saturation``
       (``+test=errors +saturation``), one of the top's twelve bench runs, on
       the RTL in ``rtl/``, in the top's bench check
       (``signoff run signoff/cdec_top.toml --only lock,design,bench``,
       ``runs/error_count_in_rtl.rst``)
   * - release run 2.0
     - ``make signoff`` in a clean checkout of commit 75f0669, which signed
       off release 2.0, with the stuck-at runs of both levels on its routed
       netlists (run record *Release 2.0 rebuild*, section "Release run")
   * - RTL
     - counts read from the RTL in ``rtl/``

Test modes
----------

``test_mode`` is a register in the TAP, not a pin. It is set with the
instruction ``TEST_MODE`` and cleared by ``trst_n`` or by Test-Logic-Reset.
It has two effects in the core. The core reset follows ``rst_n`` directly,
without the reset synchronizer, and the read data of the SRAMs is forced to
zero (see "SRAMs in test mode" below).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - control
     - shift
     - capture
     - MBIST
   * - ``clk``
     - 10 ns (100 MHz) from the tester
     - a launch and a capture pulse at 943 ps (833 ps for the 1.2 GHz
       grade) from the chip's clock controller
     - 943 ps (833 ps for the 1.2 GHz grade)
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``rst_n``
     - high
     - high
     - high, after a core reset
   * - ``trst_n``
     - high
     - high
     - high
   * - ``tck``
     - TAP parked in Run-Test/Idle, ``tck`` may stop
     - as in shift
     - 20 ns (50 MHz)

Identifying the release
-----------------------

The releases differ in their netlists, so each needs the stuck-at pattern
set made for its own netlist. ``IDCODE`` carries a version in bits 31:28, and
the tester reads it before it loads any pattern:

#. Hold ``trst_n`` low for at least two ``tck`` cycles and release it. The
   TAP is then in Test-Logic-Reset, which selects ``IDCODE``.
#. Go through Run-Test/Idle, Select-DR-Scan and Capture-DR to Shift-DR and
   shift out the 32 bits, least significant bit first.
#. Check bit 0 (1), the manufacturer in bits 11:1 (0x000) and the part
   number in bits 27:12 (0xCDEC), and take the pattern set of the version.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - release
     - commit
     - ``IDCODE``
     - top pattern set
   * - 1.0
     - 2eacb1d
     - 0x1CDEC001
     - 12,566 patterns for release 1.0's netlists (pattern run)
   * - 1.1
     - 111f73c
     - 0x1CDEC001
     - none of its own. The top's set was not generated again for the ECO'd
       top, so only release 1.0's set exists for these dies
   * - 2.0
     - 75f0669
     - 0x1CDEC001
     - 12,130 patterns for release 2.0's netlists (release run 2.0)
   * - 2.1
     - 5592783
     - 0x2CDEC001
     - 12,130 patterns generated again for the 2.1 top netlist, flat with its
       four slices, in release run 2.1 (``make atpg-eco-start
       atpg-eco-wait``), read back with 0 mismatches. The file is byte for
       byte 2.0's set

Release 3.0, in development on main, will read 0x3CDEC001 and get a set of
its own from its netlists. Its two speed grades are the same silicon with the
same ``IDCODE`` and the same patterns. The grade of a die is set by its speed
sort. A die that passes the at-speed capture patterns and MBIST with ``clk``
at 833 ps goes to the 1.2 GHz grade, and one that passes them only at 943 ps
to the base product. The guard band between the tester's conditions and the
slow corner is the test program's.

A die that reads 0x2CDEC001 is of release 2.1 and takes its set. That set
equals 2.0's because the ECO changes only the capture values of two TAP
data register bits. The TAP's flops are not on the chains, so the 12 new
stuck-at faults of the two spare gates are unobservable (10) or redundant
(2), and no pattern changes. Releases
1.0, 1.1 and 2.0 all read 0x1CDEC001, although their sets differ, so
``IDCODE`` can't tell their dies apart. This is a known weakness of those
releases (*Lakelet-CDEC specification*, section "Identification"). For a die
that reads 0x1CDEC001 the release must be taken from its lot records, and the
set of that release is loaded. Every later release that changes the silicon
reads a version of its own.

Scan
----

Entering shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Reset the TAP with ``trst_n`` low for at least two ``tck`` cycles, or with
   five ``tck`` cycles of ``tms`` high, and go to Run-Test/Idle.
#. Load the instruction ``TEST_MODE`` (0010), shift a 1 into its one-bit
   register and pass Update-DR. ``test_mode`` changes at the ``tck`` edge that
   leaves Update-DR, and the constraints give it 10 ns to reach its loads, so
   the first ``clk`` edge of the test comes at least 10 ns later. Keep
   ``clk`` stopped while it changes, because it reaches core registers
   without a synchronizer. A Capture-DR of the same register reads the value
   back.
#. Leave the TAP in Run-Test/Idle, where ``tck`` may stop. Keep ``trst_n``
   high and keep the TAP out of Test-Logic-Reset for the whole scan test,
   because either clears ``test_mode``.
#. Hold ``rst_n`` high through shift and capture.
#. Shift with ``scan_en`` at 1 and ``clk`` at 10 ns. A full load takes as many
   cycles as the longest chain has flops.
#. Capture with ``scan_en`` at 0 and two ``clk`` pulses at 943 ps, the first
   launching and the second capturing (launch on capture). Then set
   ``scan_en`` to 1 and unload while the next pattern is loaded.
#. To leave scan test, reset the TAP, which clears ``test_mode``, and then
   reset the core with ``rst_n`` before any traffic, because the flops hold
   pattern data.

In shift the constraints leave the tester 4 ns of the 10 ns period at each
scan pin (``scan_en``, ``scan_in`` and ``scan_out``), counted from the clock's
arrival at the block's registers. Each chain ends in a lockup latch that is
open while ``clk`` is low, so ``scan_out`` changes shortly after each falling
edge of ``clk`` and holds through the following high phase. The scan shift run
drives ``scan_in`` at the falling edge and strobes ``scan_out`` just before the
next rising edge. A bit applied in shift cycle n then appears at ``scan_out``
in cycle n + L, where L is the number of flops in the chain, because the
latches add no cycle. After the capture pulse the last flop's captured value
is at ``scan_out`` as soon as ``clk`` is low, before the first shift edge.

``scan_en`` reaches the flops and clock gates through buffer trees only, at
both levels, and is timed within one shift period. The capture constraints
hold it constant, so it must be low for at least one 10 ns period before the
launch pulse, and it may rise again only after the capture pulse. Clock gates
take ``scan_en`` on their test enable, so all gated branches are clocked in
shift, and in capture the gates follow their functional enables, which come
from scanned flops.

The capture constraints also hold ``rst_n`` high, so patterns that drive it
low around the at-speed pulses are not timed. The functional ports keep their
at-speed budgets in capture (specification, section "Port budgets").

Chains
~~~~~~

Chain i enters chain i mod 4 of slice i / 4 at ``scan_in[i]`` and runs
through that slice chain's 2,184 flops. It leaves the slice through the
slice's own end latch and goes on through a segment of 224 or 225 of the top
level's own flops to a last latch in front of ``scan_out[i]``. The table gives
each chain as the chain trace finds it in the routed netlists. The scan shift
run on the placed levels (``build/scan_shift/cdec_top/chains.tsv``) gives the
same flops, latches and polarity, and its 2,473-bit stream passed through all
16 chains without a mismatch.

=====  ======================  ===================  ========  ===========  ==========
chain  slice chain             flops, slice + top   latches   latches      polarity
                                                    in slice  in top
=====  ======================  ===================  ========  ===========  ==========
0      ``u_slice0`` chain 0    2,184 + 224 = 2,408  9         2            true
1      ``u_slice0`` chain 1    2,184 + 225 = 2,409  26        3            inverted
2      ``u_slice0`` chain 2    2,184 + 224 = 2,408  25        3            true
3      ``u_slice0`` chain 3    2,184 + 225 = 2,409  19        3            inverted
4      ``u_slice1`` chain 0    2,184 + 224 = 2,408  9         4            true
5      ``u_slice1`` chain 1    2,184 + 225 = 2,409  26        5            inverted
6      ``u_slice1`` chain 2    2,184 + 225 = 2,409  25        1            inverted
7      ``u_slice1`` chain 3    2,184 + 225 = 2,409  19        3            inverted
8      ``u_slice2`` chain 0    2,184 + 224 = 2,408  9         4            true
9      ``u_slice2`` chain 1    2,184 + 225 = 2,409  26        5            inverted
10     ``u_slice2`` chain 2    2,184 + 225 = 2,409  25        5            inverted
11     ``u_slice2`` chain 3    2,184 + 225 = 2,409  19        3            inverted
12     ``u_slice3`` chain 0    2,184 + 224 = 2,408  9         4            true
13     ``u_slice3`` chain 1    2,184 + 225 = 2,409  26        5            inverted
14     ``u_slice3`` chain 2    2,184 + 225 = 2,409  25        3            inverted
15     ``u_slice3`` chain 3    2,184 + 225 = 2,409  19        3            inverted
=====  ======================  ===================  ========  ===========  ==========

Polarity says what ``scan_out`` shows L shift cycles after a bit is applied at
``scan_in``, the same bit (true) or its complement (inverted). A scan flop
(``SDFH*``) has only a QN output, so each flop inverts, and so does each
inverter on the scan connections. On these layouts every chain has an even
number of such inverters, so the chains of odd length invert. The inversion
up to any one flop follows from the netlist in the same way, and pattern
generation takes it from there.

A lockup latch (``DLLx1`` to ``DLLx3``) is placed wherever a chain moves from
one clock branch to another and in front of every chain end. A branch is the
free-running ``clk`` tree or the output of one clock gate. Each latch is
clocked by the branch of the flop before it and is open while that clock is
low, so it holds the flop's bit for half a cycle. Most latches in a slice sit
where a chain passes between the clock-gated rows of the input buffer or the
words of the register file. Each slice has 79 latches and the top's segments
have 56, 372 in the block, as counted in the routed netlists.

A slice tested alone has four chains from its own ``scan_in[i]`` to
``scan_out[i]``, each of 2,184 flops with true polarity (chain trace on the
routed slice), and ``test_mode`` is then a pin.

Chain tables
~~~~~~~~~~~~

The order of the chains is given in two tables, which chip integration
receives with the hand-off views. ``make handoff`` puts them into each level's
folder under ``build/handoff/``. The last tables traced so far are in
``build/scan_shift/cdec_top/`` and ``build/scan_shift/cdec_slice/``, written
by the scan shift run (``tools/scan_shift.sh`` through
``scripts/chain_description.py``).

===================  ============================================================================
file                 content
===================  ============================================================================
``chains.tsv``       one row a chain with its pins, flops, lockup latches, inverters on the scan
                     connections and polarity
``chain_order.tsv``  one row for each flop and latch in shift order. ``position`` 0 is next to
                     ``scan_in`` and latches take a position too. ``kind`` is ``flop`` or
                     ``lockup``, and ``clock`` is the root of the element's branch (``clk`` or
                     the cell of its clock gate). Elements in a slice carry the slice's
                     instance, for example ``u_slice0/u_gather.u_output_skid.out_data[65]``
===================  ============================================================================

A rebuilt layout is restitched, so its chains can differ from the table above
by a few flops, and a chain's polarity changes with the parity of its length.
Patterns for a layout are written from the chain tables that come with that
layout's hand-off views. In the rebuild of release 2.0 the 16 chains kept the
lengths and polarities above, but their order changed, and the lockup latches
were 80 in each slice and 57 in the top's segments, 377 in the block (rebuild
scan shift run).

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

The slices have no unscanned flop apart from their 25 spare registers (see
"Spare cells" below). At the top 136 flops are left out, as counted in the
top's routed netlist and again in the rebuild of release 2.0, and the spare
registers of the top's groups as well.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - unit
     - flops
     - clock
     - reason
   * - TAP (``u_tap``)
     - 80
     - tck
     - The controller, the instruction and data registers, ``test_mode``,
       the macro select, the start pulse, ``tdo`` and the error count's
       synchronizers must keep their state while ``clk`` shifts the chains.
   * - result copy (``u_tap_results``)
     - 48
     - tck
     - It is read only through the TAP.
   * - reset synchronizer (``u_reset``)
     - 8
     - clk
     - It carries the core reset. The four synchronizer flops are bypassed in
       ``test_mode``, and the four per-slice copies follow ``rst_n`` one
       ``clk`` edge later, so with ``rst_n`` held high they are constant 1 in
       capture.

The ``tck`` logic is exercised through the TAP accesses of the MBIST program
rather than by scan.

SRAMs in test mode
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper ANDs the macro's read data with the inverse of
``test_mode``, because the macros' outputs are unknown in capture and the kit
has no simulation model of them. With ``test_mode`` at 1 every read bus reads
zero, the functional one and the one into the MBIST collar, so a flop that
would capture SRAM data captures 0, and the macros can be black boxes in
pattern generation. The macros still get ``clk`` in shift and capture, with
whatever enables the chains hold, so their contents are arbitrary after scan.

Nothing reads the macros back in test mode, so scan does not observe the
address, data and enable logic in front of the macros or the BIST multiplexer,
and those faults count as unobservable. MBIST covers the macros and the BIST
side of the multiplexer. The functional side is covered by neither. In the
slice these are 2,497 collapsed faults (7,120 uncollapsed), and the read-data
masks make 5,367 more untestable behind the macros (see the next section).

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The pattern run treats one capture pulse in test mode as a combinational
circuit. Every scan flop is an input that the load sets and an output that the
unload reads, and the ports are inputs and outputs too. ``scan_en`` is held
at 0, ``test_mode`` at 1 and ``rst_n`` at 1, as in the procedure above. A flop
behind a clock gate captures only when the gate's enable (``ENA`` or ``SE``)
is 1 and otherwise keeps its loaded value. Lockup latches are transparent,
because ``clk`` is low before the capture edge. The macros' read pins are
taken as 0, which is what the masks pass on, and their input pins are
observed by nothing. The cell functions come from the kit's Liberty files.

The fault list has a stuck-at-0 and a stuck-at-1 fault on every pin of every
cell and on every port, except the clock network (451 cells in the slice and
every clock pin). Faults are collapsed where they are equivalent: a pin alone
on its net with the net's driver, and an input that fixes a cell's output with
that output. The run then simulates random patterns 64 at a time, dropping
each fault at its first detection, until the last 8 blocks together detect
fewer than 8 faults or 1,024 blocks have run. Each fault left is written as a
satisfiability problem over its cone and solved with a limit of 20,000
conflicts. The solver either gives a pattern, which is merged with others
and confirmed by fault simulation, or proves that no pattern exists. A fault
not decided within the limit counts as aborted, never as detected or
untestable. The set is compacted by simulating it in reverse order, and the
kept patterns are fault-simulated again for the figures below. Last, the
faults that capture leaves are simulated with ``scan_en`` at 1, which is a
shift cycle, and those detected there count as detected by the chain test.

Results of the slice, in collapsed faults (uncollapsed in parentheses):

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - class
     - faults
     - share
   * - all faults
     - 217,567 (269,322)
     - 100%
   * - detected by the capture patterns
     - 160,800 (204,173)
     - 73.91%
   * - detected by the chain test, on scan inputs, ``SE`` pins and the
       scan path
     - 27,060 (28,236)
     - 12.44%
   * - untestable, two pins of one cell on the same net (synthesis left
       6,693 such cells, mostly ``AO32``, ``AO332`` and ``OA332``)
     - 20,945 (20,945)
     - 9.63%
   * - untestable, fixed or blocked by ``test_mode`` at 1, most of them
       the read-data masks and the 2,048 register-file inputs that take read
       data
     - 4,981 (7,248)
     - 2.29%
   * - untestable, feed only the SRAM inputs
     - 2,497 (7,120)
     - 1.15%
   * - untestable, proven by the solver (redundant logic)
     - 626 (836)
     - 0.29%
   * - untestable, fixed or blocked by the read data at 0
     - 386 (417)
     - 0.18%
   * - untestable, fixed by ``rst_n`` at 1
     - 108 (119)
     - 0.05%
   * - untestable, cell outputs without a load
     - 100 (100)
     - 0.05%
   * - untestable, tie cells
     - 64 (128)
     - 0.03%
   * - aborted
     - 0
     - 0%

This gives a fault coverage of 86.35% (detected over all faults) and a test
coverage of 100.00% (detected over all faults less the untestable ones). The
capture patterns alone give 73.91% and 85.60%. The set has 3,372 patterns,
so a full test takes about 3,373 loads of 2,184 shift cycles, 7.4 million
cycles or 74 ms at 10 ns. The run took 25 s to build the model and 463 s for
the patterns on 6 threads. Before the solver's proofs are trusted, the run
makes it find patterns for 200 faults that random patterns had detected, and
it fails if any of them is called untestable. The final fault simulation
also runs every fault called untestable and fails if a pattern detects one.

Nearly all the untestable faults are so by construction. Where synthesis maps
a two-input AND or OR onto a wider cell with two pins tied together, the
tied pins' faults cannot change the output (in ``OA33`` with ``A2`` and ``A3``
on one net, ``A2`` stuck at 0 leaves ``A1 + A3`` unchanged). Such faults are
found per cell, before the solver. The faults behind the masks are the price
of forcing read data to zero, and the faults in front of the macros are left
to MBIST, as the section above says.

The capture run checks the model against the simulator on the routed slice
netlist with the kit's cell models. The first 64 patterns are shifted in
through ``scan_in``, captured with one pulse and shifted out, and all
580,160 port and chain values equalled the pattern set's (27 s).
``make atpg-fail`` and ``make atpg-capture-fail`` show both checks failing on
the slice with its first two-input AND changed to an OR. The pattern set
read back against that netlist gave 28,102 mismatches in 1,671 of its 3,372
patterns, and the capture run 446 mismatches in its 64 patterns.

The top runs flat, with its four slices, and with ``trst_n`` held at 1 as
well. ``test_mode`` is the TAP's register there, so its flop
(``u_tap.test_mode``) is held at the value that the ``TEST_MODE`` instruction
leaves. The TAP's other 79 flops and the 48 of the result copy keep unknown
values,
because ``tck`` is stopped, and a pattern that needs one of them to detect a
fault does not count. The reset pipeline's 8 unscanned flops on ``clk`` take
their constant input (1 with ``rst_n`` held high). Results of the top:

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - class
     - faults
     - share
   * - all faults
     - 933,378 (1,176,496)
     - 100%
   * - detected by the capture patterns
     - 682,214 (879,983)
     - 73.09%
   * - detected by the chain test
     - 120,401 (126,065)
     - 12.90%
   * - untestable, two pins of one cell on the same net
     - 85,396 (85,396)
     - 9.15%
   * - untestable, fixed or blocked by ``test_mode`` at 1
     - 22,554 (33,313)
     - 2.42%
   * - untestable, feed only the SRAM inputs
     - 12,434 (34,444)
     - 1.33%
   * - untestable, feed only unscanned flops (the TAP and the result copy)
     - 4,130 (9,216)
     - 0.44%
   * - untestable, proven by the solver
     - 2,748 (3,820)
     - 0.29%
   * - untestable, fixed or blocked by the read data at 0
     - 1,812 (1,954)
     - 0.19%
   * - untestable, tie cells
     - 661 (1,179)
     - 0.07%
   * - untestable, fixed by unscanned flops, ``trst_n``, ``rst_n`` or
       ``scan_en``
     - 575 (649)
     - 0.06%
   * - untestable, cell outputs without a load
     - 442 (442)
     - 0.05%
   * - aborted (5 over the conflict limit, 6 whose pattern needed an
       unknown TAP value)
     - 11 (35)
     - 0.001%

The fault coverage of the top is 85.99% and its test coverage 99.999%
(capture alone 73.09% and 85.00%), with 12,566 patterns. A full test is then
about 30.3 million shift cycles (303 ms at 10 ns) through chains of 2,409
flops. The set reads back against the model with no mismatch over 497
million responses. The run took 55 s for the model and 3,067 s for the
patterns on 6 threads (52 minutes for the make target). The top's set is
about 3.7 times the slice's, although the four slices could share their
patterns, because cubes are merged only within a batch of 96 faults.

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry groups of spare cells for metal-only ECOs
(*Lakelet-CDEC integration notes*, section "Spare cells"). Each group has one
spare register, a plain ``DFFHQNx1`` whose clock and data are on the group's
tie-low net ``spare_gNN_low``, like every other spare input, and every spare
output is open. The spare registers are therefore on no chain, and no pattern
can load or read them: 25 in each slice and one in each of the top's groups.
The chain tables hold none of them.

The rebuild pattern run shows how the spare cells count in the slice. Its
model lists the spare registers as unscanned flops that no clock port reaches
(``none``)::

    atpg_model cdec_slice: 25 unscanned flops on none

The model builds a gate only for a cell output that is on a net. The outputs
of the spare gates and of the tie-high cell are open, so these cells add no
fault to the list, and the run's model holds none of them. What is left of a
group is its tie net, driven by the tie-low cell and read by the register's D
pin (its clock pin is left out with every clock pin). That net collapses to
one stuck-at-0 and one stuck-at-1 fault of two pins each. The run's list of
undetected faults gives the same two classes for every group, for example::

    spare_g00_tielo/L sa0 tied, tied by tie cell
    spare_g00_tielo/L sa1 unobservable, feeds only unscanned flops

So the spare cells add 50 collapsed faults (100 uncollapsed) to the slice's
list, all untestable. They take 25 (50) of the 89 (178) faults tied by a tie
cell, and all 25 (50) of those that feed only unscanned flops. The test
coverage stays at 100.00%, and the fault coverage is 86.33% with them and
86.35% without them (187,935 detected of 217,646). A pattern generator that
puts faults on open outputs and on cells without a load will count the spare
gates as well. It will find those faults untestable too, because every spare
input is tied low and every output is open.

Results of the rebuild pattern run beside those of release 1.0 above, in the
same classes (the log prints ``test_mode`` and the read data apart as tied and
as blocked, added here):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - class
     - release 1.0
     - rebuild of release 2.0
   * - all faults
     - 217,567 (269,322)
     - 217,696 (270,638)
   * - detected by the capture patterns
     - 160,800 (204,173)
     - 160,893 (204,770)
   * - detected by the chain test
     - 27,060 (28,236)
     - 27,042 (28,612)
   * - untestable, two pins of one cell on the same net
     - 20,945 (20,945)
     - 20,841 (20,841)
   * - untestable, fixed or blocked by ``test_mode`` at 1
     - 4,981 (7,248)
     - 4,972 (7,276)
   * - untestable, feed only the SRAM inputs
     - 2,497 (7,120)
     - 2,513 (7,332)
   * - untestable, proven by the solver
     - 626 (836)
     - 725 (940)
   * - untestable, fixed or blocked by the read data at 0
     - 386 (417)
     - 385 (415)
   * - untestable, fixed by ``rst_n`` at 1
     - 108 (119)
     - 111 (124)
   * - untestable, cell outputs without a load
     - 100 (100)
     - 100 (100)
   * - untestable, tie cells
     - 64 (128)
     - 89 (178), 25 (50) of them spare tie nets
   * - untestable, feed only unscanned flops
     - none
     - 25 (50), all spare tie nets
   * - aborted
     - 0
     - 0
   * - fault and test coverage
     - 86.35%, 100.00%
     - 86.33%, 100.00%
   * - capture patterns alone
     - 73.91%, 85.60%
     - 73.91%, 85.61%
   * - patterns
     - 3,372
     - 3,248

The rebuild's pattern set read back against its model with no mismatch over
29,443,120 responses, and the run took 474 s for the patterns on 4 threads.
The classes that hold no spare cell moved little with the new placement and
repair, the solver's proofs most (626 to 725).

The top's rebuild pattern run (``make atpg-cdec_top`` on the flow's final
netlists of both rebuilt levels, with the top placed again to keep its
registers within the spare groups' reach; development build, 24 December)
counts 116 unscanned flops without
a clock, the 4 x 25 spare registers of the slices and the 16 of the top's
groups, beside the 8 on ``clk`` and 128 on ``tck`` of release 1.0. Of its
934,100 collapsed faults (1,182,828 uncollapsed) it detects 682,686 by the
capture patterns and 120,358 by the chain test, proves the rest untestable
but 7, which it aborts (1 over the conflict limit, 6 whose pattern was not
confirmed by simulation), and gives a fault coverage of 85.97% and a test
coverage of 100.00% (capture alone 73.08% and 85.01%), with 12,130 patterns.
The set read back against its model with no mismatch over 480,190,310
responses; the patterns took 2,990 s on 6 threads. Release run 2.0
gave the same figures for the top; its slice run
kept 3,195 patterns with the same coverages (86.33% and 100.00%), read back
with no mismatch.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. Test-Logic-Reset, reached through ``trst_n`` or five ``tck``
cycles of ``tms`` high, selects ``IDCODE`` and clears ``test_mode`` and the
macro select. Data registers shift least significant bit first, and ``tdo``
changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR. The constraints leave the tester 8 ns of the 20 ns period at
``tms``, ``tdi`` and ``tdo``. The testbenches drive ``tms`` and ``tdi`` at the
falling edge and strobe ``tdo`` at the rising edge.

The codes and lengths are those of ``rtl/cdec_tap.sv``, and the MBIST netlist
run reads ``IDCODE`` and the MBIST registers with them. What each register
captures and updates is given in the interface, section "TAP".

====  ================  =====  ===========================================================
code  instruction       bits   use
====  ================  =====  ===========================================================
0001  ``IDCODE``        32     reads the release's value ("Identifying the release")
0010  ``TEST_MODE``     1      Update-DR sets ``test_mode`` to bit 0, Capture-DR reads it
0011  ``MBIST_START``   1      Update-DR with bit 0 at 1 sends one start pulse
0100  ``MBIST_SELECT``  4      index of the macro whose signature ``MBIST_RESULT`` returns,
                               0 after a TAP reset
0101  ``MBIST_RESULT``  45     done, pass flags and the selected signature, read only
0110  ``ERROR_COUNT``   8      dropped packets, not used in test. It holds at 255
                               until the core reset
1111  ``BYPASS``        1      also selected by every code not listed
====  ================  =====  ===========================================================

=====  =============  ===================================================================
bits   field          meaning
=====  =============  ===================================================================
0      done           1 when the copy holds the results of a finished run
12:1   pass flags     bit m + 1 is 1 when macro m finished the run without a mismatch
44:13  signature      MISR state of the selected macro, 0 for a select of 12 to 15
=====  =============  ===================================================================

Done is the first bit out of ``tdo``.

The hold of ``ERROR_COUNT`` at 255 is checked by the saturation run, which
is part of the bench's errors run. After the errors cases it drops 392 packets
between the 64 tiles of the workload case, mixing the three kinds of drop of
the specification, section "Framing and errors". It reads the count with L2
held after drops 1, 100, 253 to 257, 300, 301 and 392, and expects 255 from
the 255th drop on. A second stream of 374 drops is read back to back while
packets arrive, and each read must lie between the bench's counts before and
after its scan and never fall. After a core reset the count reads 0 and then
counts the errors case's three drops. ``make bench-saturation-fail`` applies
``tests/cases/error_count_wraps.patch``, the wrapping counter of release 1.0,
to a copy of ``rtl/`` and passes only if the run fails there at the read
after drop 256, which gives 0. ``make bench-saturation-mutants`` runs it on
twelve mutants of the hold term, and each one fails it.

Memory BIST
-----------

Macros and collars
~~~~~~~~~~~~~~~~~~

One controller at the top (``u_mbist``) tests all twelve macros at once. Each
macro sits behind a wrapper that holds its collar, with the BIST multiplexer,
a comparator with a sticky fail flag and a 32-bit MISR on the read data. The
MISR runs on P(x) = x^32 + x^22 + x^2 + x + 1, the degree-32 polynomial of
Table 11.4 of *Principles of Testing Electronic Systems*, chapter 11, section
11.2.3.3, with parallel inputs as in section 11.3.5.3. Each read word is first
folded to 32 bits with weighted groups, as the specification describes in its
section "Memory BIST".

The instances below are those of the routed netlists, where each slice keeps
its instance and the names inside a level are flat. The good signatures are
those that the model computes, and the MBIST netlist run read all twelve on
the routed netlists.

=====  =================================  ======================  =========  =================================  ==========
index  macro instance                     macro                   words x    collar                             good
                                                                  bits                                          signature
=====  =================================  ======================  =========  =================================  ==========
0      ``u_tile_buf.u_ram0.u_macro``      ``fakeregfile_128x64``  128 x 64   ``u_tile_buf.u_ram0.u_collar``     0x0F3D179D
1      ``u_tile_buf.u_ram1.u_macro``      ``fakeregfile_128x64``  128 x 64   ``u_tile_buf.u_ram1.u_collar``     0x0F3D179D
2      ``u_tile_buf.u_ram2.u_macro``      ``fakeregfile_128x64``  128 x 64   ``u_tile_buf.u_ram2.u_collar``     0x0F3D179D
3      ``u_tile_buf.u_ram3.u_macro``      ``fakeregfile_128x64``  128 x 64   ``u_tile_buf.u_ram3.u_collar``     0x0F3D179D
4      ``u_slice0/u_color_ram.u_macro``   ``fakeram7_64x256``     64 x 256   ``u_slice0/u_color_ram.u_collar``  0x3993EFDB
5      ``u_slice0/u_index_ram.u_macro``   ``fakeregfile_128x64``  128 x 64   ``u_slice0/u_index_ram.u_collar``  0x0F3D179D
6      ``u_slice1/u_color_ram.u_macro``   ``fakeram7_64x256``     64 x 256   ``u_slice1/u_color_ram.u_collar``  0x3993EFDB
7      ``u_slice1/u_index_ram.u_macro``   ``fakeregfile_128x64``  128 x 64   ``u_slice1/u_index_ram.u_collar``  0x0F3D179D
8      ``u_slice2/u_color_ram.u_macro``   ``fakeram7_64x256``     64 x 256   ``u_slice2/u_color_ram.u_collar``  0x3993EFDB
9      ``u_slice2/u_index_ram.u_macro``   ``fakeregfile_128x64``  128 x 64   ``u_slice2/u_index_ram.u_collar``  0x0F3D179D
10     ``u_slice3/u_color_ram.u_macro``   ``fakeram7_64x256``     64 x 256   ``u_slice3/u_color_ram.u_collar``  0x3993EFDB
11     ``u_slice3/u_index_ram.u_macro``   ``fakeregfile_128x64``  128 x 64   ``u_slice3/u_index_ram.u_collar``  0x0F3D179D
=====  =================================  ======================  =========  =================================  ==========

March C- and its length
~~~~~~~~~~~~~~~~~~~~~~~

The controller issues one operation a cycle on addresses 0 to 127. w0 writes
all zeros, w1 all ones, and a read is compared with the background that the
element expects. The counts are those of the RTL
(``rtl/cdec_mbist_controller.sv``).

=======  ==========  ==========  ======
element  order       operations  cycles
=======  ==========  ==========  ======
1        ascending   w0          128
2        ascending   r0, w1      256
3        ascending   r1, w0      256
4        descending  r0, w1      256
5        descending  r1, w0      256
6        ascending   r0          128
total                            1,280
=======  ==========  ==========  ======

A collar acts only at addresses below its macro's depth. A 128-word macro
therefore gets 640 reads and 640 writes, and a 64-word macro gets 320 of each
and is idle in the other cycles. The fail flags are sampled 15 cycles after
the last operation, and done and the pass flags rise one cycle later, 1,296
``clk`` cycles after the clear pulse that opens the run (1.22 us at 943 ps,
1.08 us at 833 ps).

Running MBIST
~~~~~~~~~~~~~

#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles of ``tms``
   high, which also clears a ``test_mode`` left from scan. Go to
   Run-Test/Idle.
#. With ``clk`` running at 943 ps, hold ``rst_n`` low for at least 16 ``clk``
   cycles and release it at least one ``tck`` cycle before the start below,
   because a start that falls inside the core reset is lost.
#. If wanted, read ``IDCODE`` (the release's value) and ``TEST_MODE`` (0).
   MBIST must run with ``test_mode`` at 0.
#. Load ``MBIST_START`` (0011), shift a 1 and pass Update-DR. From the start
   until the next core reset, ``l2_ready`` and the ROP valids are low and the
   tiles in flight are lost.
#. Load ``MBIST_RESULT`` (0101) and wait in Run-Test/Idle as the next section
   says.
#. Shift the 45 bits of ``MBIST_RESULT``. Done must be 1 and all twelve pass
   flags 1. After a TAP reset the select is 0, so the signature field holds
   macro 0.
#. For each macro m from 1 to 11, load ``MBIST_SELECT`` (0100) with m, load
   ``MBIST_RESULT`` and shift its 45 bits. The copy is taken again in every
   ``tck`` cycle while done is high, so each Capture-DR shows the new select.
#. Hold ``rst_n`` low for at least 16 ``clk`` cycles before any traffic,
   because the memories then hold test data and the streams stay halted
   until a core reset.

A start during a run is ignored. A start after a finished run clears done and
the pass flags and runs the whole test again, with no core reset needed in
between.

Waiting for done
~~~~~~~~~~~~~~~~

Done reaches ``MBIST_RESULT`` in three steps. The start pulse crosses into
``clk`` (2 to 3 ``clk`` cycles), the run takes 1,296 ``clk`` cycles, and done
crosses back into ``tck`` and is copied (4 ``tck`` edges). At 943 ps and 20 ns
the first Capture-DR of ``MBIST_RESULT`` that reads done is therefore at the
66th rising ``tck`` edge after the edge that leaves Update-DR of
``MBIST_START``, 1.32 us after it.

When the IR scan that loads ``MBIST_RESULT`` follows the Update-DR at once,
it takes 10 ``tck`` cycles from Run-Test/Idle back to it, and Capture-DR is
left at the third edge after Run-Test/Idle. The program must then stay at
least 53 ``tck`` cycles in Run-Test/Idle after loading ``MBIST_RESULT``. The run scales with the ``clk``
period, and the first capture that reads done comes about 1,300 ``clk``
periods and five ``tck`` cycles after the start. We recommend 80 ``tck``
cycles in Run-Test/Idle, which covers a ``clk`` period of up to 1.35 ns, and a
check of done before the other bits are used. A program can also poll. Done is
the first bit out, so a scan of one bit, from Run-Test/Idle through Shift-DR
and Exit1-DR and back, reads it in 6 ``tck`` cycles.

The MBIST wait run checks the edge on the routed netlists, with ``tck`` and
``clk`` both starting at time 0. With 52 cycles in Run-Test/Idle its
Capture-DR comes at edge 65 and reads 0x0. With 53 cycles it comes at edge 66
and reads 0x1E7A2F3BFFF, so done, the twelve pass flags and the signature of
macro 0 arrive in the same capture. The expected edge is kept in
``tests/cases/mbist_done_edge.txt``, and ``make mbist-netlist-wait-fail``
shows the run failing when done is expected at edge 65. An RTL simulation at
40 phases of ``tck`` against ``clk`` gave edge 66 each time. The MBIST
netlist run polls done with whole 45-bit scans instead and first reads it
2,420 ns after the start.

Reading the results
~~~~~~~~~~~~~~~~~~~

A macro fails when any read differs from the background that the element
expects, and its pass flag is then 0. The pass flag is the verdict and the
signature a second check. A macro whose read data is stuck at zero gives the
signature 0x00000000, equal to the cleared MISR, as both the model's stuck
case and the MBIST netlist run show. Other faults give other signatures. A
signature that differs from the good one while the pass flag is 1 points at
the collar or the readout and counts as a failure as well.

The values below are the 45-bit ``MBIST_RESULT`` in hexadecimal, bit 0 being
done.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - case
     - ``MBIST_RESULT``
     - source
   * - before a start, and during a run
     - done 0 (0x0 while no run has finished since the TAP reset)
     - MBIST netlist run, MBIST wait run, bench
   * - good block, a 128 x 64 macro selected
     - 0x1E7A2F3BFFF (done, twelve pass flags, signature 0x0F3D179D)
     - MBIST netlist run, model
   * - good block, a 64 x 256 macro selected
     - 0x7327DFB7FFF (signature 0x3993EFDB)
     - MBIST netlist run, model
   * - read data of macro 9 stuck at zero, macro 9 selected
     - 0x1BFF (pass flag 9 clear, signature 0)
     - MBIST netlist run
   * - the same fault, macro 0 selected
     - 0x1E7A2F3BBFF
     - MBIST netlist run
   * - core reset during a run
     - done stays 0 and the run does not resume, and ``l2_ready`` is high
       again. In the MBIST wait run, which follows a TAP reset, every other
       bit read 0 as well, in scans up to 145 ``tck`` edges after the start.
       A new start then ran to a full pass with the model's signatures.
     - bench ``+test=mbist``, MBIST wait run
   * - core reset after a finished run
     - done 0 within four ``tck`` cycles of the core reset. A scan taken
       across the reset reads done 0, or done with failing flags (7 of 24
       scans after a failing run), and never a pass that the run did not give.
     - bench ``+test=mbist`` and ``+test=mbist_fault``
   * - ``trst_n`` during a run
     - the run goes on, and after the TAP reset its results are copied again,
       with the select at 0
     - bench ``+test=tap_reset``
   * - power-up with ``trst_n`` high, the TAP reset by five ``tms`` ones
     - 0x0 from a random start state, as after ``trst_n``
     - bench ``+test=tms_power_up``
   * - a run with ``test_mode`` at 1
     - 0x1 for every macro (done, all pass flags clear, all signatures 0),
       because ``test_mode`` forces all read data to zero
     - MBIST wait run, model's stuck case

While done reads 0, the pass flags and the signature are not results. A run
that a core reset has stopped must be started again.

What was not run
----------------

- The capture run was not repeated on the rebuild of release 2.0. The top's
  results table above is of release 1.0's layout, without the top's spare
  cells, and release 2.0's top is given only by the totals in section "Spare
  cells".
- No pattern set was generated for release 1.1's ECO'd top, so its dies have
  only release 1.0's set, which was not made for their netlist.
- No transition or other at-speed fault model was run, so launch on capture
  with two pulses is checked only by its timing, which closes at both corners
  in the top's last sign-off run and in the flat timing run across both
  levels.
- Capture was simulated without delays and with one pulse, on 64 of the
  slice's 3,372 patterns, and not on the top. The top's patterns were not
  delivered to its sixteen chains through the TAP sequence, and the chain
  test's credit rests on a shift cycle of the model, not on a simulated chain
  test.
- Faults that only a sequence of captures could detect, such as those in
  front of the reset pipeline's unscanned flops, count as untestable. The
  pattern set holds the load and expected unload of each pattern, but not in
  a tester's format.
- The scan shift run has no cell or wire delays. It shows order, polarity and
  connectivity, and the shift timing rests on the shift mode's sign-off.
- MBIST was simulated without delays and only with ``clk`` at 943 ps. The wait
  for other ``clk`` periods is derived from the counts above. The macros in
  these simulations are the project's models, since the kit ships none, and
  the timing of the SRAM paths rests on typical-only views, so the at-speed
  margin of MBIST is an estimate.
- The RTL simulation at 40 phases of ``tck`` against ``clk`` was a one-off
  run whose testbench is not kept. The MBIST wait run checks the done edge at
  one phase only, and a core reset at one point of the run (611.5 ns after
  the start, 20 ``clk`` cycles long).
