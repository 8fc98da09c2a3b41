Own checks on the ECO'd top
===========================

Release 1.1 changes the top by an ECO on release 1.0's routed database, and
the slices stay those of release 1.0. The project's own checks of the top run
on the ECO'd top with release 1.0's slice, from the targets in
``checks_eco.mk``. ``make signoff`` runs them after the ECO's own sign-off
run, in the order of ``ECO_CHECK_STEPS``. They use the scripts of the 1.0
checks, which are given the ECO's views by environment variables, and each
target fails before it runs when one of its inputs is missing. Without those
variables, the flat timing, MBIST, scan shift and reset scripts printed the
same as before the change on release 1.0's views, times aside.

==========================  ==========================================  ===============================
target                      ECO'd top                                   slice (release 1.0)
==========================  ==========================================  ===============================
flat-timing-cdec_top-eco    sign-off run ``cdec_top-eco``: netlist,     its sign-off run: netlist,
                            SS and FF SPEF                              SS and FF SPEF
cdec_top-eco-clock          ``7_eco.v``, ``7_eco.spef``, the ECO's      ``6_final.v``, ``6_final.spef``
                            ``vars.tcl``
slvt-share-eco              sign-off run ``cdec_top-eco``: netlist      its sign-off run: netlist
mbist-netlist-eco           sign-off run ``cdec_top-eco``: netlist,     its sign-off run: netlist
                            the ECO's testbench copy
scan-shift-cdec_top-eco     ``7_eco.odb``, release 1.0's chain report   ``6_final.odb``, chain report
                            of the top, the ECO's testbench copy
reset-unknowns-eco          the patched RTL and testbench copies        (in the RTL)
cdec_top-eco-check          ``7_eco.def``, the ECO's ``vars.tcl``       chain report
==========================  ==========================================  ===============================

The scan shift traces the ECO's chains against release 1.0's chain report of
the top, because the ECO must leave every chain as it was stitched. The
four-state reset run is a check of the RTL, so its ECO form runs on the
patched RTL. The ECO'd netlist is held to that RTL by the equivalence check
of the ECO's sign-off.

Floorplan check on a routed DEF
-------------------------------

The floorplan and scan check was written for the placed DEF. Run as it stood
on release 1.0's final DEF, it failed 646 items. The utilization read 96.4%,
because the fill cells counted, and every chain seemed to move between clocks
without a lockup latch wherever two neighbouring flops hang on different leaf
nets of the clock tree. With ``CHECK_ROUTED=1``, which the ECO's target sets,
the check leaves out the fill cells (class CORE SPACER) and compares each
flop's clock at the root of its tree, found back through buffers and
inverters. On the same DEF it then passes at 70.0%, with 11 roots (``clk``
and ten gated clocks). The placed check's output is
unchanged on 1.0's placed DEF.

Two items only mean something before routing. The utilization range is a
floorplan target, and on a routed DEF it also counts the clock tree and
repair buffers. The partial blockage that keeps room for hold buffers beside
each register file is a placement setting, and it still passes because the
blockages are kept in the database, which shows nothing more than that.
``make cdec_top-eco-check-fail`` must see the slice's chain report without
its lockup latches fail the routed reading.

Runs on the ECO's outputs
-------------------------

Every target ran once on the ECO stage's outputs of 03:07 UTC, with the
checks of commit 61e099e, on 4 threads. The ECO's sign-off run was still going when
its netlist and SPEF were read (exported at 03:12). The slice's sign-off
files came from the release build's clean checkout, since the working build
had no slice sign-off run yet. That slice netlist is the one of the release
record (SHA-256 below), and the slice's final database there is the working
build's file.

===========================  ================================  =================
input                        file                              SHA-256, first 16
===========================  ================================  =================
ECO DEF                      ``7_eco.def``                     5016a0f339de2b7a
ECO database                 ``7_eco.odb``                     18427cc13d3b9b12
ECO netlist and SPEF (flow)  ``7_eco.v``, ``7_eco.spef``       4d7df65ad0523fd8,
                                                               a453fca8ef1b26a2
ECO sign-off netlist         ``cdec_top-eco/layout/final.v``   06c89a6626c7f3b2
ECO sign-off SPEF, SS, FF    ``cdec_top-eco/parasitics``       04bd54052faf8ecb
slice sign-off netlist       ``cdec_slice/layout/final.v``     5034a4ef5e77d2c9
slice sign-off SPEF, SS, FF  ``cdec_slice/parasitics``         3099120062a71e8e
===========================  ================================  =================

Every target passed:

==========================  ======  ==================================================================
target                      time    result
==========================  ======  ==================================================================
flat-timing-cdec_top-eco    114 s   10 sessions, worst setup +64.4 ps (capture, SS), worst hold
                                    +8.6 ps (FF, every mode)
cdec_top-eco-clock          391 s   slow: insertion 420.6 ps, skew 43.1 ps over 38,567 sinks, trunk
                                    109.5 ps matched within 3.6 ps; fast: 247.8, 30.0, 67.6 and 1.9 ps
slvt-share-eco              1.0 s   top's own cells 106 of 16,442 (0.6%), flat 1,042 of 134,650 (0.8%)
mbist-netlist-eco           11 s    all 12 signatures equal to the model's, done 2,420 ns after the
                                    start; with ``u_slice2.u_index_ram`` stuck, macro 9 fails as expected
scan-shift-cdec_top-eco     16 s    16 chains of 2,408 to 2,409 flops, 372 lockup latches, every chain
                                    as reported, 2,473-bit streams with 0 mismatches
reset-unknowns-eco          1.0 s   20,000 checks, 0 unknown
cdec_top-eco-check          15 s    aspect 2.001, utilization 70.0% (89,483 fill cells left out),
                                    chains of 2,408 to 2,409 flops
cdec_top-eco-check-fail     12 s    16 chains leave a slice without a lockup latch, as expected
==========================  ======  ==================================================================

Each target was also run with the ECO's folders set to an empty one, and
each stopped with its missing input named and a non-zero exit.

Before and after
----------------

For a like-for-like reading of release 1.0, we ran ``signoff run
signoff/cdec_top.toml --only parasitics`` into a folder of our own (308 s;
its netlist is the release record's, 5b9170020fc71a14) and ran the flat
timing script on it with the same slice files (86 s).

=======================  ==================  ==================
figure                   release 1.0         ECO'd top
=======================  ==================  ==================
worst setup, SS          +64.4 ps            +64.4 ps
worst hold, FF           +8.1 ps             +8.6 ps
top's own cells          16,435              16,442
SLVT, LVT, RVT           105, 357, 15,973    106, 357, 15,979
=======================  ==================  ==================

Both worst hold paths run from ``u_out1.g_entry[1].stored[16]`` to
``rop1_data[16]``, and the data arrives at the same time. The port budgets
count from the mean clock arrival at the registers, which the timer reads at
the clock pin of ``u_slice3/in_data_q[13]`` in 1.0 and of a ``slot_color``
flop of the same slice on the ECO'd top, 0.5 ps earlier, so the required
time moves and not the path. The cells added and removed (10 and 3) match
the change of SLVT, LVT and RVT counts (+1, 0, +6).

Not run
-------

The ECO's targets were not run from ``make signoff`` itself, and they were
not run on a later ECO output or on the finished ECO sign-off run. The wait
run of the MBIST testbench (``make mbist-netlist-wait``) has no ECO target.
