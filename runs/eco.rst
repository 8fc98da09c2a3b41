Release 1.1 ECO of the top: the error count holds at 255
========================================================

Release 1.1 changes one register of the top. ``ERROR_COUNT`` holds at 255
instead of wrapping to 0, so the ingress RTL gets one more term in the error
counter's enable (``eco/cdec_ingress.patch``). The change is taken the way a
block that has gone to the chip takes one: rtl/, tb/, the constraints and the
flow scripts stay those of release 1.0, and the change is a scripted stage on
1.0's final top database (``make cdec_top_eco-layout``, ``flow/cdec_top_eco``).
The base layers hold no spare cells, so this is an all-layer ECO: new cells
take filler sites and every routing layer may carry the new wires.

How the stage works
-------------------

The patched RTL is synthesized with release 1.0's settings. Then the stage
loads 1.0's ``6_final.odb`` and ``scripts/eco_cone.py`` compares the two
netlists register by register. Each net gets a structural signature built
from the registers, ports and macros it depends on, with buffers and inverter
pairs left out and like inputs sorted. Where the signatures of a register's
input differ, 16,384 random patterns decide whether its function changed.
Synthesis builds 331 register inputs anew after the change, and 330 of them
give 1.0's values on every pattern. Those keep 1.0's gates. One register
input changed, ``u_ingress.error_count_gray[7]/D``. That is expected, since
Gray 255 is ``8'h80`` and Gray 0 is ``8'h00``, so the hold at 255 only stops
bit 7 from falling.

The cone that was taken
~~~~~~~~~~~~~~~~~~~~~~~

The synthesized cone of ``error_count_gray[7]/D`` has 90 gates and reaches 49
registers and ports: the other seven count bits, the skid buffer's two
entries and pointers, the framing registers (``in_packet``, ``dropping``,
``packet_beat``, ``packet_beats_m1``, ``packet_kind[1]``), the tile buffer's
pointers, ``u_dispatch.read_valid`` and ``read_last``, ``u_mbist.mbist_run``,
``u_tap.test_mode``, the reset synchronizer's ``hold_stage[1]`` and ``rst_n``.
The walk down the cone stops at the first nets that 1.0's database already
carries, 19 of them (15 matched by signature, 4 by function: ``_07318_``,
``_07355_``, ``_07356_``, ``net7505``). Only the 10 gates above them are new.
Three gates of 1.0 fed only the old next state of bit 7 and are removed.
Before the change is applied, the script simulates the planned cone on a
second set of random patterns and compares it with the synthesis, so that a
net matched on the first patterns by chance would stop the stage.

======================  ==================================================  ======================
cell                    master                                              place (um)
======================  ==================================================  ======================
added ``eco_1``         ``AO32x1_ASAP7_75t_R``                              81.000, 187.110
added ``eco_2``         ``AO332x1_ASAP7_75t_R``                             81.000, 187.920
added ``eco_3``         ``INVx1_ASAP7_75t_SL``                              81.000, 187.380
added ``eco_4``         ``AND2x2_ASAP7_75t_R``                              81.000, 187.650
added ``eco_5``         ``OR4x1_ASAP7_75t_L``                               105.948, 195.480
added ``eco_6``         ``OA211x2_ASAP7_75t_R``                             109.620, 195.210
added ``eco_7``         ``OR2x2_ASAP7_75t_R``                               109.620, 195.480
added ``eco_8``         ``INVx1_ASAP7_75t_R``                               109.620, 194.940
added ``eco_9``         ``AND4x1_ASAP7_75t_R``                              81.000, 188.190
added ``eco_10``        ``AND3x1_ASAP7_75t_R``                              63.126, 178.740
removed ``_12157_``     ``AND3x1_ASAP7_75t_L``                              69.498, 188.730
removed ``_12158_``     ``XOR2x1_ASAP7_75t_R``                              81.000, 188.730
removed ``_12159_``     ``AND2x4_ASAP7_75t_R``                              81.000, 190.350
======================  ==================================================  ======================

.. image:: cdec_top_eco_detail.png

The picture shows the ECO's corner of the top, west of the first tile-buffer
register file, with the new cells outlined in red.

Each new cell starts at the centre of the cells it connects to and takes the
nearest run of filler cells in a row that is wide enough, in place of those
fillers. No other cell moves. The 11 fillers that gave up their sites and the
gaps of the removed gates are filled again with 19 new fillers
(``ECO_FILLER_*``), which sign-off does not count as cells. The nets on the
pins of added and removed cells lose their wires and are routed again:
global routing in its incremental mode, then the detailed router on the
unrouted nets only. The stage writes ``7_eco.odb``, ``.def``, ``.gds``,
``.v``, ``.sdc`` and ``.spef`` in ``build/flow/cdec_top_eco``, beside 1.0's
results, which stay as they are.

Targets
-------

The ECO's sign-off configuration (``signoff/cdec_top_eco.toml``) includes the
top's locked limits and settings, and adds a ``[frozen]`` table on 1.0's
final DEF and targets derived from the cone before the first whole run:
cells added at most 10 (the cone's gates without an equal net), cells removed
at most 3 (the gates that lose their only load), none resized or moved, and
nets rerouted at most 40 (33 nets on the pins of those 13 cells, and up to 7
neighbours that the router may move aside). The frozen table keeps ports,
pins, pin order, outline, the clock tree and the placement of every start
cell, with the three removed gates under ``except``.

Runs
----

The first stage run (ECO run 1) legalized the new cells with every other cell
held and the fillers taken out of the box around them. The cells' neighbours
lie far apart, so the box was 51.9 x 24.7 um and held 3,074 fillers, and the
legalizer still moved six cells up to 9.8 um for want of free sites. ECO run 2
puts each cell on a run of fillers instead, which gave up 11 fillers and left
every cell within its row search.

==========================================  ==============  ==============  =================================
figure                                      release 1.0     release 1.1     from
==========================================  ==============  ==============  =================================
cells added / removed / resized / moved                     10 / 3 / 0 / 0  ECO sign-off 1, frozen
nets rerouted                                               35              ECO sign-off 1, frozen
router markers                              0               0               ECO run 2
setup, flow's corners                       +71.6 ps        +71.6 ps        top ECO stage of 1.0, ECO run 2
hold, flow's corners                        +9.6 ps         +9.6 ps         top ECO stage of 1.0, ECO run 2
setup at SS, sign-off                       +127.4 ps       +103.9 ps       1.0 release run, ECO sign-off 1
hold at FF, sign-off                        +11.2 ps        +11.2 ps        1.0 release run, ECO sign-off 1
synthesized cells                           8,515           8,637           top sign-off, ECO sign-off 1
cell area                                   2,504.76 um2    2,505.3 um2     top sign-off, ECO sign-off 1
wire length                                 262,355 um      262,542 um      top sign-off, ECO sign-off 1
==========================================  ==============  ==============  =================================

In the flow's own timing after ECO run 2, the worst setup path is still
1.0's, +71.56 ps into ``u_slice0/in_data[209]``, and the new cone's is
+79.21 ps into ``error_count_gray[7]/D`` (+70.35 ps in ECO run 1, where the
cells stood further apart). Sign-off's timer, with its 5% derates, finds the
new cone the worst setup path of the top: ``error_count_gray[7]`` to itself,
+103.9 ps in ``func`` at SS, where 1.0's worst was +127.4 ps. The new cone is
deeper than the three gates it replaces, since it takes the hold term through
the synthesized logic above the reused nets. Hold is unchanged.

ECO sign-off 1 (``signoff run signoff/cdec_top_eco.toml -j 8 --record`` in
the working build, 44 minutes) passed 29 checks, among them frozen (7 of 7),
equiv (6 of 6, against the patched RTL's synthesis), lvs, drc and slack, and
the goals. It failed ``levels``, since this build had no whole sign-off run
of the slice at that time, and without it the slices' power is not counted,
so its power figure (58.78 mW) was the top's own. After a whole sign-off run
of the slice (SIGNOFF PASS, 29 checks), ``--only power,levels,record
--record`` passed ``levels`` and renewed the power figure to 181.94 mW, the
same as release 1.0's. These are the figures in ``runs/signoff.csv`` that the
release run's ``record`` compares with.

What failed or was not checked on the way
------------------------------------------

- Sign-off's timer could not read the layout program's database (a newer
  schema), so the frozen table starts from 1.0's final DEF, the file that
  1.0's sign-off judged.
- The random patterns stand for a proof only in choosing what to take. The
  ECO'd netlist is proved equal to the patched RTL's synthesis by sign-off's
  ``equiv``.
- The reference model still counts as release 1.0 does (it wraps). The
  testbench patch expects the held count from its own count of framing
  errors.

Release run
-----------

The release 1.1 run (``make signoff`` at commit 111f73c in a clean checkout,
``runs/release_1_1.rst``) rebuilt the ECO with the same GDS and DEF, by
SHA-256, as ECO run 2, and its sign-off of the ECO'd top ended with SIGNOFF
PASS on 31 checks, ``levels`` and ``record`` included: setup +103.9 ps,
hold +11.2 ps, drop 1.61% and 1.66%, 181.94 mW, cells added 10, removed 3,
nets rerouted 35.
