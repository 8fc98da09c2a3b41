Hand-off views and their readback
=================================

``make handoff`` now builds every view of both levels from the final routed
databases, and ``make handoff-readback`` times the views as a chip flow would
read them. We ran both on the routed levels of the last passing sign-off runs
(slice die 100.44 x 149.58 um, top die 429.84 x 216 um). They must be run again
on every new layout, since each view follows its level's final database.

Views
-----

Each level's folder ``build/handoff/LEVEL`` holds 18 files for the slice and 19
for the top (the top has the ``tap`` mode too).

==============  ==================================================================
view            source
==============  ==================================================================
GDS             the flow's ``6_final.gds``, which at the top has the four slices
                merged, with the SRAMs abstract (no shapes in their cells)
LEF abstract    ``flow/cdec_slice/abstract.tcl`` with supply pins on M5, and
                ``flow/cdec_top/abstract.tcl`` with supply pins on M8 and M9 and
                obstructions on M1 to M7
Liberty         slow, typical and fast, one session each, from the routed database
                and its own extraction, constraints without ``set_driving_cell``
netlists        written from ``6_final.odb``, with and without supply pins, without
                taps, fillers and decaps
SPEF            SS, TT and FF, copied from the sign-off run, after checking that the
                run's DEF is the level's ``6_final.def``
SDC             one per mode of ``signoff/LEVEL.timing.toml``, written by the timer
database, DEF   ``6_final.odb`` and ``6_final.def``
chain tables    ``chain_order.tsv`` and ``chains.tsv``, traced through the routed
                netlists
==============  ==================================================================

The three SPEF files are the same file, because ASAP7 has one set of
extraction rules. We still ship one per corner, so that a chip flow that reads
a file per corner finds it.

The old rules copied the mode SDCs as they stand, which source the sign-off
installation's ``sdc.tcl``, and skipped the top's LEF and Liberty and the chain tables without a
word. Each view is now a target of its own, and a missing source stops
``make``. With the top's typical Liberty moved away, ``make handoff`` stopped:

::

   cp: cannot stat 'cdec_top_typical.lib': No such file or directory
   make: *** [handoff.mk:159: build/handoff/cdec_top/cdec_top.lef] Error 1

The last step of each level lists the views and checks the LEF's layers, and
that no SDC sources another file.

Top LEF
-------

``write_abstract_lef`` gave the top's VDD and VSS as pins on every layer from
M1 to M9 and blocked M8 and M9 over the whole die, which would leave the
bumps nowhere to land. The top's script keeps the supply pins on the layers
above the signal routing (M8 and M9, found from the supply nets' straps above
``MAX_ROUTING_LAYER``) with the vias between them, and drops those layers from
the obstructions. The file fell from 7.6 MB to
0.55 MB.

Constraints
-----------

The mode SDCs count the port budgets from the register nearest the mean clock
arrival, which the sign-off installation's ``sdc.tcl`` finds on the routed
tree. We read each mode on the
final DEF with sign-off's SS parasitics, in a session of the slow corner, and
write it back with ``write_sdc``. That register is then the one that sign-off's
setup sessions use, in every mode of both levels. The written files hold only
numbers and pin names.

Two things made the first readback miss:

- The clock gates' output arcs carry the condition "ENA or SE", and the timer
  passes no clock through a gate whose SE is held at 1, so in shift mode the
  gated registers were untimed and another reference register was picked. The
  sessions now read copies of the sequential libraries without that condition.
- The layout program times an output delay with a reference pin from the pin's
  early arrival, with reconvergence credit. On the slice's shift mode it read
  +780.2 ps of setup slack against sign-off's +808.4 ps. The constraints are
  therefore written and read back in OpenROAD, which read +808.4 ps.

Readback
--------

Each session reads the Liberty of one corner, the hand-off netlist, the
corner's hand-off SPEF and the mode's hand-off SDC (at the top, the slices
through their hand-off views), with on-chip variation, recovery, removal and
clock gating checks. Setup is read at SS and hold at FF, as sign-off does.

==========  =======  ========  =============  =============  =========
level       mode     check     readback (ps)  sign-off (ps)  diff (ps)
==========  =======  ========  =============  =============  =========
cdec_slice  func     setup SS  +8.382         +8.382         0.000
cdec_slice  func     hold FF   +5.224         +5.333         -0.109
cdec_slice  shift    setup SS  +808.427       +808.427       0.000
cdec_slice  shift    hold FF   +5.224         +5.333         -0.109
cdec_slice  capture  setup SS  +8.382         +8.382         0.000
cdec_slice  capture  hold FF   +5.224         +5.333         -0.109
cdec_slice  mbist    setup SS  +8.382         +8.382         0.000
cdec_slice  mbist    hold FF   +5.224         +5.333         -0.109
cdec_top    func     setup SS  +151.335       +151.335       0.000
cdec_top    func     hold FF   +11.508        +11.508        0.000
cdec_top    shift    setup SS  +506.980       +506.980       0.000
cdec_top    shift    hold FF   +11.508        +11.508        0.000
cdec_top    capture  setup SS  +151.335       +151.335       0.000
cdec_top    capture  hold FF   +11.508        +11.508        0.000
cdec_top    mbist    setup SS  +151.335       +151.335       0.000
cdec_top    mbist    hold FF   +11.508        +11.508        0.000
cdec_top    tap      setup SS  +151.335       +151.335       0.000
cdec_top    tap      hold FF   +11.508        +11.508        0.000
==========  =======  ========  =============  =============  =========

The slice's worst hold is an input path, whose budget counts from the
reference register. At FF sign-off picks the register nearest that corner's
mean, and the hand-off file keeps the slow corner's, so the two differ by
0.109 ps. From an empty hand-off folder, ``make -j 4 handoff handoff-readback``
took 6.5 minutes, the top's three Liberty sessions included.

``make handoff-readback-fail`` reads the slice's functional SDC with the core
clock at 900 ps (``tests/cases/handoff_clock_period.sed``) and must fail:

::

   func     setup SS          -34.618        8.382  -43.000  FAIL
   func     hold  FF            5.224        5.333   -0.109  PASS
   handoff readback: FAIL, 1 of 2 figures off sign-off's by more than 1 ps
   handoff readback: the changed clock period fails, as it must

Chain tables
------------

The chain trace that the scan shift run applies to the placed netlists reads
the routed ones unchanged: hold buffers count as buffers, and the order still
matches the placement's chain reports.

==========  ======  ================  =======  =========
level       chains  flops a chain     lockups  inverted
==========  ======  ================  =======  =========
cdec_slice  4       2,184             77       0
cdec_top    16      2,408 to 2,409    358      11
==========  ======  ================  =======  =========

Liberty arcs
------------

Every view is written from the level's flow constraints, which are the
functional mode at 943 ps with ``scan_en`` and ``test_mode`` left free, so
there is one view per corner and none per mode. The clock is propagated on
the session's own extraction, the 5% derates apply, and the SRAMs are timed by
their typical view with the 10% derate at every corner, so every arc through
an SRAM is an estimate. Exceptions with ``-to`` or ``-through`` are left out by
the model writer.

=================================  ===========================================
view                               corner
=================================  ===========================================
``LEVEL_slow.lib``                 SS libraries, 0.63 V, 100 C
``LEVEL_typical.lib``              TT libraries, 0.70 V, 25 C
``LEVEL_fast.lib``                 FF libraries, 0.77 V, 0 C
=================================  ===========================================

At the top, each slice is timed by its own view of the same corner.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
     - from
   * - data, handshake and MBIST inputs, and the slice's ``rst_n``
     - setup and hold to ``clk``
     - functional budgets
   * - data, handshake and MBIST outputs
     - ``clk`` rise to output
     - functional budgets
   * - ``scan_in``, ``scan_en``
     - hold only
     - at-speed timing, where their setup is a false path (shift setup is in the ``shift`` SDC alone)
   * - ``scan_out``
     - ``clk`` fall to output
     - the lockup latch at each chain end
   * - ``test_mode`` of the slice
     - setup only
     - its 10 ns bound, with hold false
   * - ``rst_n`` of the top, ``trst_n``
     - setup only
     - the bounds on these asynchronous resets, with hold false
   * - ``tdi``, ``tms``
     - setup and hold to ``tck``
     - TAP timing at 20 ns
   * - ``tdo``
     - ``tck`` fall to output
     - TAP timing at 20 ns
   * - ``clk``, ``tck``
     - insertion delay, minimum pulse width and period
     - the routed clock tree

Not checked
-----------

- The readback compares worst setup at SS and worst hold at FF only. Typical
  figures and the other paths were not compared.
- No chip-level flow has read the LEF, Liberty or GDS. The top's LEF layers
  and its merged GDS were checked by script only.
- The Liberty views were not compared against flat timing of the levels.

Second run, on the 53% layouts
------------------------------

On the layouts of commit e19785b the slice's hold read back 1.788 ps below
sign-off's (4.068 against 5.856 ps in func, capture and mbist), so
``handoff-readback`` failed. The port budgets count from the register nearest
the mean clock arrival, which sign-off finds in each corner's session alone,
and the single SDC of a mode had taken the slow corner's register. Each mode
now has one SDC for each corner (``sdc/MODE_SS.sdc`` and ``sdc/MODE_FF.sdc``),
written in a session of that corner with its own parasitics, and read back at
that corner. ``make -j 4 handoff handoff-readback`` then took 8 minutes::

    cdec_slice func     setup SS    9.323     9.323   +0.000  PASS
    cdec_slice func     hold  FF    5.856     5.856   +0.000  PASS
    cdec_slice shift    hold  FF    6.521     6.521   +0.000  PASS
    cdec_top   func     setup SS  127.391   127.391   +0.000  PASS
    cdec_top   func     hold  FF   11.228    11.228   +0.000  PASS
    cdec_top   shift    setup SS  433.650   433.650   +0.000  PASS

Every mode of both levels agreed to within 0.001 ps. ``make
handoff-readback-fail`` failed the changed clock period as before (func setup
-33.677 against +9.323 ps). The chain tables now give 79 lockup latches in
each slice chain set and 372 in the top's 16 chains.

Setup arcs on scan_in
---------------------

The Liberty views of both levels had only a hold arc on every ``scan_in``
pin, so a chip flow timing shift with them checked no setup into the chains.
The views were written from the final SDC without ``set_driving_cell``, and
that SDC holds the flow's at-speed exceptions, among them
``set_false_path -setup -from [get_ports scan_in*]`` and
``set_false_path -setup -to [get_ports scan_out*]`` (``ports.sdc`` of each
level, outside the shift mode).

The hand-off now writes the LEF and Liberty of each level in a flow run of its
own under ``build/handoff_work/LEVEL/views``, with the same
``abstract.tcl`` and one corner a session. Its SDC is the final one without
driving cells and without those two false paths, written by
``flow/handoff/liberty_constraints.py``. The script takes them out in the form
that ``write_sdc`` gives them (at both levels ``scan_en`` shares the
``scan_in`` list and keeps its false path), and fails when either is missing
or names other chain pins than the port delays do. The top's run reads the
slice's hand-off views, since each top ``scan_in`` pin feeds a slice's chain
input: with the slice's flow views loaded, the top's view had no setup arc on
``scan_in`` even without the false path. The slice's flow views, which
the top's layout and sign-off read, are not changed. ``make handoff`` now also
fails when a Liberty view has no setup arc on a ``scan_in`` pin.

We moved the release checkout from 2eacb1d to 9a28e84 and ran
``make -j 4 handoff handoff-readback`` on the build of its clean-checkout run.
It rebuilt no flow stage and took 2.8 minutes. Only the views of both levels
and the top's readback ran again. The readback is unchanged:

::

   cdec_slice  shift    setup SS          805.334      805.334   +0.000  PASS
   handoff readback: PASS, 8 figures within 1 ps of sign-off's
   cdec_top    shift    setup SS          433.650      433.650   +0.000  PASS
   handoff readback: PASS, 10 figures within 1 ps of sign-off's

Every view of both levels is present (22 in the slice's folder, 24 in the
top's).

==========  ==========================  ==========================
level       ``scan_in`` pins with a     ``scan_in`` pins with a
            setup arc, before           setup arc, now
==========  ==========================  ==========================
cdec_slice  0 of 4 in each view         4 of 4 in each view
cdec_top    0 of 16 in each view        16 of 16 in each view
==========  ==========================  ==========================

The next table gives the arcs of ``scan_in[0]`` to ``clk``, at the smallest
transitions of each table and, in parentheses, over the whole table. The setup
is negative because the chain's first flop sees the clock after its insertion
delay.

==========  ========  ======================================  ==================================
level       view      setup, rise and fall (ps)               hold, rise and fall (ps)
==========  ========  ======================================  ==================================
cdec_slice  slow      -67.42, -64.31 (-111.21 to +4.13)       135.75, 140.02 (76.92 to 188.45)
cdec_slice  typical   -62.25, -58.93 (-93.78 to +1.14)        109.32, 116.25 (61.89 to 151.13)
cdec_slice  fast      -56.24, -55.23 (-79.18 to -8.10)        93.79, 100.66 (58.04 to 125.97)
cdec_top    slow      -134.77, -121.34 (-178.13 to -56.11)    226.43, 221.20 (162.26 to 274.33)
cdec_top    typical   -118.37, -110.88 (-149.51 to -54.10)    182.65, 185.73 (134.44 to 220.07)
cdec_top    fast      -105.82, -103.17 (-128.09 to -58.78)    157.16, 162.53 (122.44 to 186.99)
==========  ========  ======================================  ==================================

Apart from these arcs the new views are the old ones: with the ``scan_in``
setup arcs taken out (``tests/cases/handoff_scan_in_setup.sed``) each of the
six Liberty files is equal to the one the old rules wrote, and both LEF files
are equal to the flow's. The ``scan_out`` arcs (``clk`` fall to output) did not
change, because the model writer leaves out ``-to`` exceptions anyway.
``make handoff-views-fail`` checks the slice's views with that edit and must
see them fail:

::

   handoff cdec_slice: cdec_slice_slow.lib: no setup arc on 4 of 4 scan_in pins (scan_in[3] scan_in[2] scan_in[1] scan_in[0])
   handoff cdec_slice: FAIL, 3 problems
   handoff views: the views without scan_in setup fail, as they must

Not checked: no chip flow has timed shift with the new views, and the new arcs
were not compared against flat timing. The slice's flow views still have no
setup arc on ``scan_in``, so the top's sign-off, which times the slices by
those views, checks no shift setup into the slice chains.

Release 1.1
-----------

From release 1.1 on, ``make handoff`` takes the top from the ECO's database
(``7_eco.*``) and the ECO's own sign-off run (``build/signoff/cdec_top-eco``),
and the slice as before. The rules of each level name their results folder,
file stem and sign-off run in ``handoff.mk``. In the working build, on the
layout of ECO run 2 and its first sign-off run, ``make -j 4 handoff
handoff-readback`` took 10.5 minutes and read every mode back within 0.001 ps
of sign-off's worst setup at SS and worst hold at FF:

::

   func     setup SS          103.919      103.919   +0.000  PASS
   func     hold  FF           11.228       11.228   +0.000  PASS
   shift    setup SS          431.921      431.921   +0.000  PASS
   handoff readback: PASS, 10 figures within 1 ps of sign-off's

For the comparison in the integration notes, release 1.0's top views were
built in the release 1.1 run's checkout by the same rules, with the top's
variables pointed at 1.0's final database and sign-off run on the command
line; they read back within 0.001 ps of 1.0's sign-off (setup +127.391 ps,
hold +11.228 ps). Compared with them, the 1.1 top's LEF and chain tables are
the same files, the Liberty files hold the same 1,624 arcs in each corner with
380 moved by at most 1.32 ps (slow), and the SDC files keep every delay but
count it from another reference register.

Release 2.1
-----------

From release 2.1 on, ``make handoff`` again takes the top from the ECO's
database (``7_eco.*``) and the ECO's own sign-off run (``cdec_top-eco``), as
for release 1.1, and the slice as release 2.0 built it. On the ECO'd top of
the ECO's sign-off run that passed (report written at 00:07) and release 2.0's
slice, ``make -j 4 handoff handoff-readback`` in the development build took
194 s. It rebuilt no flow stage, built every view (22 of the slice, 24 of the
top) and read every mode back with sign-off's worst setup at SS and hold at
FF:

==========  =======  ========  =============  =============  =========
level       mode     check     readback (ps)  sign-off (ps)  diff (ps)
==========  =======  ========  =============  =============  =========
cdec_slice  func     setup SS  +11.125        +11.125        0.000
cdec_slice  func     hold FF   +4.221         +4.221         0.000
cdec_slice  shift    setup SS  +808.991       +808.991       0.000
cdec_slice  shift    hold FF   +4.012         +4.012         0.000
cdec_top    func     setup SS  +164.877       +164.877       0.000
cdec_top    func     hold FF   +10.681        +10.681        0.000
cdec_top    shift    setup SS  +499.355       +499.355       0.000
cdec_top    shift    hold FF   +10.458        +10.458        0.000
==========  =======  ========  =============  =============  =========

``capture``, ``mbist`` and, at the top, ``tap`` read as ``func``, also with
no difference. The chain trace found 16 chains of 2,408 to 2,409 flops
with 377 lockup latches and 11 inverted, each matching its report.

A first try ran on an earlier ECO'd top, whose sign-off run failed its goal
of no added cell (1 against 0) with every check passing and the same
components in both DEFs. That layout also connected the group's tie-high
cell, which 2.0 left with no connection. While the views were built, the ECO
was built again without the tie-high and its sign-off run restarted, so the top's readback of that try found no report and stopped.
Its views were all built again from the passing run above. The slice's views
of the first try equalled release 2.0's and read back as above.

``scripts/view_compare.py`` now also compares every other view file by file.
Against release 2.0's hand-off views, the slice's views are the same files
apart from the SPEF's date line and the order of two derate commands in
``capture_FF.sdc``. At the top the LEF and chain tables are the same files,
the Liberty views keep every pin and arc with no table's mean moved by more
than 0.33 ps, and the SDC files differ only in 6 port delays counted from
another reference register. The integration notes, section "Release 2.1",
give the whole comparison. With ``chains.tsv`` taken out of a copy of the
top's folder, the script failed as it must::

   view_compare: FAIL view files differ, only in the old: chains.tsv, only in the new: none

In release run 2.1, a clean checkout of commit 5592783 after its ``make
signoff`` (run record *Release 2.1 run*), ``make -j 4 handoff
handoff-readback`` took 505 s with an empty HOME, built the same 46 views and
read every mode back with the same figures as the table above, each within
0.001 ps. 33 of the views are the same files as the development build's
above; the six SPEF files differ in their date line and seven of the slice's
SDC files in the order of the SRAM derate commands.

Not checked: the typical corner and paths other than the worst were not read
back, and no chip flow has read the 2.1 views.
