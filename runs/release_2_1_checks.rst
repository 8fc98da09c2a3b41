Own checks on the release 2.1 top
=================================

Release 2.1 is release 2.0's routed top with the ``IDCODE`` version changed
on spare cells, and release 2.0's slice. The project's own checks of the top
run on that pair from the targets in ``checks_eco.mk`` and ``spares.mk``,
which ``make signoff`` runs after the ECO's sign-off run in the order of
``ECO_CHECK_STEPS``. The stuck-at run takes most of an hour, so
``atpg-eco-start`` starts it on the ECO stage's netlist as soon as the stage
ends, beside the ECO's sign-off run, and ``atpg-eco-wait`` collects it last.

What changed in the targets
---------------------------

The ECO's targets were those of release 1.1's change in the error counter,
so the four-state run still asked for ``cdec_ingress.sv`` in the patched
copy. It now needs the patched ``cdec_tap.sv`` and fails when that file
equals the one in ``rtl/``, since the run would then check release 2.0's
RTL. Four targets are new:

=============================  ==============================================================
target                         what it runs on the ECO'd top
=============================  ==============================================================
``mbist-netlist-wait-eco``     the first Capture-DR that reads done, a core reset in the
                               middle of a run and a run in test mode, with the patched
                               testbench copy, which expects ``IDCODE`` 0x2CDEC001
``liberty-vs-flat-eco``        the slice's Liberty views (release 2.0's) against the ECO'd
                               top read flat, every mode at SS and FF
``spare-check-cdec_top-eco``   the spare check with the ECO's table of used spares
``atpg-cdec_top-eco``          stuck-at patterns of the ECO'd top flat with the slice, read
                               back against their model, in ``build/own_checks/atpg/
                               cdec_top-eco``
=============================  ==============================================================

Each new target has a failing form: ``mbist-netlist-wait-eco-fail``,
``liberty-vs-flat-eco-fail``, ``spare-check-cdec_top-eco-fail`` and
``atpg-cdec_top-eco-fail``. The Liberty script reads both levels' sign-off
runs from one folder, so its ECO target links the ECO's run there under the
top's name.

Spare check after the ECO
-------------------------

With ``SPARE_USED`` set to the ECO stage's table of used spares
(``7_eco_spares_used.tsv``), the check lists each used spare with its group
and nets. A used spare fails unless each of its pins is on exactly the net
that the table gives, its output net has one driver, and the table's
register pin is among its loads. A spare used but not in the table fails as
before, on a signal net at an input or a load on its output. A group's tie
cell may feed only inputs that the table puts on its net. The stage's first
layout had the AO22's ``B2`` on the tie-high cell of ``spare_g07``, and the
check passed it. Every untouched group is held
to the plan and to release 2.0's placed DEF as before, a group with a used
spare counts as partial, and the group table lists only the cells left free
in it.

The reach to a full group can no longer hold near a used group, so the check
reports the worst distance, lists every register beyond the reach with its
nearest full group and its nearest group of any state, and fails only on a
register that is beyond the reach of every group, full or partial. No cell
moves in a metal-only ECO, so that is the part of the plan that still holds.
Without ``SPARE_USED`` the check prints what it did before, line for line, on
release 2.0's top.

Runs
----

The checks first ran on the ECO stage's output of 21:54 UTC on 24 December,
whose AO22 took its last input from the group's tie-high cell. Every check
passed there, but the ECO's sign-off run on it (report at 23:03) ended with
SIGNOFF FAIL on one goal, 1 cell added where none is allowed, and the stage
now gives that input the old next-state net of ``dr_shift[29]``, as its
other pair already has. Every target then ran again on the stage's output of
23:13, with the checks of commits e6e4084 to f6bba58, on 4 threads (6 for
the stuck-at run), in the development build. The figures below are from that
second round. The machine was shared with the ECO's second sign-off run and
other simulations. The targets that read the sign-off run took its netlist
and SPEF as that run wrote them at 23:14, before its verdict. That run
(its report written at 00:07) ended with SIGNOFF PASS, with 0 cells added, removed,
resized or moved and 8 nets rerouted, on the same files. The slice's files
are those of release 2.0's sign-off run in the same build.

==============================  ============================  =================
input                           file                          SHA-256, first 16
==============================  ============================  =================
ECO netlist (flow)              ``7_eco.v``                   45351143821cef2e
ECO DEF, database               ``7_eco.def``, ``7_eco.odb``  8cb4d9f181c6aab8,
                                                              1075df7810b4a67a
ECO table of used spares        ``7_eco_spares_used.tsv``     db56e0e9c6bb5a58
ECO sign-off netlist            ``cdec_top-eco/layout``       4ec7919d199f6937
ECO sign-off SPEF, SS and FF    ``cdec_top-eco/parasitics``   d04c995b5d594ff7
slice sign-off netlist          ``cdec_slice/layout``         f41b2c47f6aa2eb5
slice sign-off SPEF, SS and FF  ``cdec_slice/parasitics``     dcac1b7bacb38691
slice netlist (flow)            ``6_final.v``                 37f96aaaf13bfa01
slice views, slow and fast      ``cdec_slice_*.lib``          d72fa44f1ac697c5,
                                                              e89538ceda49f718
==============================  ============================  =================

Every check passed, and every failing form failed as it should:

================================  =======  =============================================================
target                            time     result
================================  =======  =============================================================
``flat-timing-cdec_top-eco``      110 s    10 sessions, worst setup +45.4 ps (capture, SS), worst hold
                                           +9.3 ps (FF, every mode)
``cdec_top-eco-clock``            501 s    slow: insertion 415.0 ps, skew 53.1 ps over 38,567 sinks,
                                           trunk 122.2 ps matched within 7.4 ps; fast: 248.8, 39.2,
                                           77.2 and 6.9 ps
``slvt-share-eco``                1 s      top's own cells 155 of 16,939 (0.9%), flat 3,283 of 137,691
                                           (2.4%)
``liberty-vs-flat-eco``           85 s     20 sessions, at most +3.15 ps optimistic (bound 5 ps), at
                                           ``u_slice2/in_data[254]`` in setup at SS
``mbist-netlist-eco``             13 s     all 12 signatures equal to the model's, done 2,420 ns after
                                           the start; with ``u_slice2.u_index_ram`` stuck, macro 9 fails
                                           as expected
``mbist-netlist-wait-eco``        18 s     done reads 0 at tck edge 65 and 1 at edge 66; after a core
                                           reset in the run, 3 scans read 0x0 and ``l2_ready`` stays high;
                                           in test mode every macro reads 0x1
``scan-shift-cdec_top-eco``       18 s     16 chains of 2,408 to 2,409 flops, 377 lockup latches, every
                                           chain as reported, 2,473-bit streams with 0 mismatches
``reset-unknowns-eco``            1 s      20,000 checks, 0 unknown
``cdec_top-eco-check``            16 s     aspect 2.001, utilization 70.1% (89,865 fill cells left out),
                                           chains of 2,408 to 2,409 flops, 11 clock roots
``spare-check-cdec_top-eco``      22 s     2 spares used in ``spare_g07``, both as the table gives;
                                           15 full groups and 1 partial; worst register 60.16 um from a
                                           full group, 4 beyond the 58 um reach (below)
``atpg-eco-start``,               3,437 s  12,130 patterns, fault coverage 85.97%, test coverage 100.00%,
``atpg-eco-wait``                          read back with 0 mismatches
================================  =======  =============================================================

The MBIST testbench copy checks ``IDCODE`` on every run. On release 2.0's
top it stops with ``IDCODE 1cdec001, expected 2cdec001``, so the runs above
also show that the ECO'd netlist reads 0x2CDEC001.

=================================  =======  =============================================================
failing form                       time     line
=================================  =======  =============================================================
``mbist-netlist-wait-eco-fail``    22 s     ``Capture-DR at tck edge 65 reads done 0, expected 1``, and the
                                            runs without a core reset and with ``test_mode`` left at 0 fail
``liberty-vs-flat-eco-fail``       89 s     ``u_slice2/in_data[209] 263.43 ps more optimistic than flat``
``cdec_top-eco-check-fail``        16 s     16 chains leave a slice without a lockup latch
``spare-check-cdec_top-eco-fail``  101 s    four cases, below
``atpg-cdec_top-eco-fail``         61 s     3,446 mismatches in 3,052 patterns with ``_10468_`` an OR
=================================  =======  =============================================================

The stuck-at case first changed the top's first AND2 in the netlist, as the
slice's case does. That gate is tied by ``test_mode`` and its input faults
are blocked by SRAM read data, so the patterns read back with 0 mismatches
on the first layout and the target failed. The case now names a gate none of
whose faults is left undetected.

Release 2.0 against 2.1
-----------------------

For a like-for-like reading we ran ``make flat-timing-cdec_top`` on release
2.0's sign-off run in the same build (156 s), and compared the other figures
with the release run of 2.0 (runs/release_2_0.rst).

==============================  =====================  =====================
figure                          release 2.0            release 2.1
==============================  =====================  =====================
flat setup SS, hold FF          +45.4 ps, +9.3 ps      +45.4 ps, +9.3 ps
flat clock, insertion, skew SS  415.0 ps, 53.1 ps      415.0 ps, 53.1 ps
SLVT, top and flat              0.9%, 2.4%             0.9%, 2.4%
Liberty views, most optimistic  +3.15 ps               +3.15 ps
worst register to a full group  46.9 um                60.16 um
full spare groups               16                     15, and 1 partial
collapsed stuck-at faults       934,100                934,112
stuck-at patterns               12,130                 12,130
==============================  =====================  =====================

Every mode's flat setup and hold is the same to 0.1 ps. The two spares feed
``u_tap.dr_shift[28]`` and ``[29]``, which are on ``tck`` and not scanned.
They bring 12 collapsed faults: 10 feed only unscanned flops, and 2 are
redundant, since the AO22's ``B1`` and ``B2`` share one net. No pattern
changes. The 2.1 pattern file is the same, byte for byte, as the one that
``make atpg-cdec_top`` wrote for release 2.0's top in the development build
(17:11 to 18:02), so the stuck-at set does not tell the two releases apart.

The four registers beyond the reach of a full group lie at the TAP's corner,
each within 24 um of the partial ``spare_g07``:

==============================================  ===========================  ======================
register                                        nearest full group           ``spare_g07``
==============================================  ===========================  ======================
``scan_lockup_2_7``                             60.16 um (``spare_g08``)     23.22 um
``u_tap.dr_shift[23]``                          58.99 um (``spare_g06``)     20.33 um
``u_tap_results.signature_copy[7]``             58.62 um (``spare_g06``)     19.95 um
``u_tap_results.signature_copy[9]``             58.08 um (``spare_g06``)     19.41 um
==============================================  ===========================  ======================

The spare check's failing cases edit the ECO's table, its DEF or the top's
plan, and each printed the line that it names:

=============================  ==========================================================================
case                           line
=============================  ==========================================================================
``spare_used_unlisted``        ``FAIL output Y of spare_g07_ao22_0 is on net eco_net_2 with 1 other pins,
                               and SPARE_USED does not list spare_g07_ao22_0``
``spare_used_wrong_net``       ``FAIL input B2 of spare_g07_ao22_0 is on net _07443_, SPARE_USED gives
                               spare_g07_low``
``spare_eco_def_output_open``  ``FAIL output Y of spare_g07_and2_0 is on no net, SPARE_USED gives
                               eco_net_1``
``spare_eco_plan_reach``       ``FAIL 112 registers are farther than 40.0 um from every group, full or
                               partial``
=============================  ==========================================================================

With the changed script, ``make spare-check-fail`` still failed each of the
slice's seven cases with its line (409 s), and the check on release 2.0's top
printed the same lines and group table as before.

CI
--

CI now runs ``make eco-bench``, the ECO configuration's lock, design and
bench checks on the patched copy. Alone it took 108 s of wall time and 180 s
of processor time, about 1.7 cores, so it runs in the background from the
start (``ci-start-eco-bench``) and is collected at the end
(``ci-wait-eco-bench``). A clean clone of 3925ba1 ran ``.ci/run`` from 23:01
to 23:22: 12 of 12 steps passed in 1,262 s (21.0 minutes), and the ECO's
bench run ended within the slice's bench step.

==========================  =======
step                        seconds
==========================  =======
``model``                   1
``unit-benches``            9
``ci-start-eco-bench``      1
``bench-slice``             219
``bench-top``               343
``cdec_slice-check``        109
``equiv-cdec_slice-place``  47
``early-cdec_slice``        242
``early-cdec_top``          280
``scan-shift-cdec_slice``   7
``reset-unknowns``          2
``ci-wait-eco-bench``       0
==========================  =======

The same steps took 1,287 s without the ECO's bench run in the CI run of
20:35 before this change. This run kept 4.5 of the 15 cores busy on average
(5,704 s of processor time), so the levels' bench steps could also run beside
the flow steps. A try with the top's bench step in the background was
stopped, because the ECO's second sign-off run loaded the machine at the
time, and the levels' steps still run one after another.

Not run
-------

``make signoff`` itself was not run for this record, since only one whole
sign-off runs at a time on this machine. Its new steps were run one by one
with make, in its order, as listed above. Release run 2.1 (run record
*Release 2.1 run*) later ran every one of them in ``make signoff`` on the same
ECO files, and each passed with the figures above. The lock check of the clone's bench runs
was not applicable, as no shared lock folder stands beside a clone in the
build folder. The timed simulations of the final netlist are not part of
this record.
