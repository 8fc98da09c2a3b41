Lakelet-CDEC integration notes
==============================

Lakelet-CDEC is handed to the chip as one hardened block, ``cdec_top``, which
holds four hardened copies of the partition ``cdec_slice``. The chip places 16
blocks, one per memory partition. Each block has one core clock, one TAP, 16
scan chains and memory BIST on its twelve SRAMs. What the block does, and its
budgets, are in the *Lakelet-CDEC specification*. What is seen at its pins is
in the *Lakelet-CDEC interface*. These notes add what the chip team needs to
place, clock, reset and test it.

Views
-----

==============================  ===========  ============================================
view                            level        state
==============================  ===========  ============================================
LEF abstract                    slice        built from the placed slice for the top level
Liberty, slow, typical and      slice        built from the placed slice for the top level
fast corners
LEF abstract, Liberty           top          not built yet
Verilog netlist                 both         not built yet from a routed database
GDS                             both         not built yet
SPEF                            both         not built yet
SDC, one file per mode          both         in the constraints folder, one per mode
layout database                 both         placed only so far
==============================  ===========  ============================================

The views that are not built yet come with the routed databases and are to be
built by the Makefile like the slice's abstract. The mode constraints of the top level
are ``func``, ``shift``, ``capture``, ``mbist`` and ``tap``. They count port
delays from the mean clock arrival at the block's registers, which a helper of
the sign-off installation computes, so a chip flow that reads them as they
stand needs that installation.

Clocks
------

``clk`` (943 ps, 1.06 GHz) and ``tck`` (20 ns) are the only clocks. They are
asynchronous to each other, and the block needs no phase relation between
them. The block has no clock generator or clock controller of its own. In
``shift`` the tester gives ``clk`` at 10 ns. In ``capture`` the launch and
capture pulses come at speed from the chip's clock controller.

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is
budgeted at most 600 ps with at most 100 ps of skew (specification, section
"Clock latency"). The chip balances the L2 and ROP neighbours to the block's
insertion delay. The port budgets of the specification, section "Port
budgets", count from the mean clock arrival at the block's registers, so the
neighbours' own delays add to that arrival. The block's measured insertion
delay and skew are not available yet.

Resets
------

``rst_n`` may be asserted at any time, asynchronously, and must stay low for
at least 16 ``clk`` cycles with ``clk`` running, since the functional flops
reset synchronously. ``trst_n`` must stay low for at least 2 ``tck`` cycles.
What each reset does alone is in the specification, section "Resets".

``trst_n`` must be asserted at power-up, before ``rst_n`` is released, or the
TAP taken to Test-Logic-Reset with five ``tck`` cycles of ``tms`` high. The
``test_mode`` register sits in the TAP, and until the TAP is reset it may be
set, which would bypass the reset synchronizer and mask the SRAMs' read data.
A core reset is also needed after every MBIST run before traffic, because the
memories then hold test data.

Test modes
----------

============  ==========================================================================
mode          how to enter it
============  ==========================================================================
``func``      TAP reset as above (``test_mode`` = 0), ``scan_en`` = 0, then a core reset
``shift``     load ``TEST_MODE`` with 1 through the TAP, hold ``rst_n`` high, set
              ``scan_en`` = 1 and give ``clk`` at 10 ns
``capture``   keep ``test_mode`` = 1 and ``rst_n`` high, set ``scan_en`` = 0, and give
              the at-speed pulses
``mbist``     ``test_mode`` = 0, core out of reset, ``clk`` at speed, then the MBIST
              sequence below
``tap``       any TAP access while ``clk`` runs at speed
============  ==========================================================================

``test_mode`` is a ``tck`` register and stays as loaded while ``tck`` stops,
until ``trst_n`` or Test-Logic-Reset clears it. In ``test_mode`` the tester
drives the core reset straight from ``rst_n``, so reset can be tested as a
scan input.

Scan chains
-----------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain i passes
chain i mod 4 of slice i / 4 and then a segment of the top level's own flops. The
chain structure, the lockup latches, the flops left out of the chains and the
balance target are in the specification, section "Scan". For pattern
generation note that:

- every scan flop drives the chain from its QN output, so the data inverts at
  each flop;
- SRAM read data reads as zero in ``test_mode``, so the SRAMs are not observed
  by scan and are tested by MBIST;
- the TAP is not scanned and keeps ``test_mode`` set through shift and
  capture.

The chain lengths and the order of flops in each chain come from the
placement-ordered stitching. They will be handed over as a chain table from
the routed databases, and are not available yet.

Memory BIST
-----------

The macros, their indices and their good signatures are listed in the
specification, section "Memory BIST", and the TAP registers in the interface,
section "TAP". A run goes as follows:

#. Keep ``test_mode`` low and the core out of reset, with ``clk`` at speed.
#. Load the instruction ``MBIST_START`` and shift a 1 through Update-DR.
#. Wait in Run-Test/Idle. The run takes 1,296 ``clk`` cycles after it starts,
   and the start and the result each cross a synchronizer, so at 50 MHz
   ``tck`` and 1.06 GHz ``clk`` done can read as 1 after about 66 ``tck``
   cycles. Read ``MBIST_RESULT`` until bit 0 is 1.
#. For each macro m from 0 to 11, load ``MBIST_SELECT`` with m and read
   ``MBIST_RESULT``. A good block reads done, all twelve pass flags set and
   the good signature of macro m.
#. Assert ``rst_n`` before traffic.

Power and bumps
---------------

The block has one supply pair and no power domains. Supply comes from one
bump array at 50 um pitch over the whole block, VDD and VSS alternating, on M8
and M9, which carry power only. The block's IR-drop limit and its split
between the levels are in the specification, section "Power and IR drop". The
limit counts from the bumps, so any drop ahead of them belongs to the chip's
own budget.

Estimates and open figures
--------------------------

The SRAM macros have a typical Liberty view only (0.7 V, 25 C) and no GDS.
Every figure that rests on them is an estimate:

- timing of every path to or from an SRAM pin, at every corner, which is
  derated by 10% to stand in for the missing corners;
- the slice's Liberty views, wherever they include such paths;
- SRAM power, taken as 5 mW a macro, and every power and IR-drop figure that
  includes it.

DRC and LVS see the SRAMs as black boxes.

Nothing below has been measured yet: area and utilization of either level,
timing in each mode at both corners, clock insertion delay and skew, power, IR
drop, chain lengths and balance, the SLVT share, and the block's throughput
with real slices in the top-level testbench. They are recorded in the run
records as the routed runs come in.
