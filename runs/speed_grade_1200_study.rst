Speed grade 1.2 GHz: release 2.0's layouts at 833 ps
=====================================================

Release 3.0 adds a 1.2 GHz speed grade (specification, section "Speed
grades"). Before any layout of 3.0 is built, we timed release 2.0's routed
slice and top at the grade's 833 ps, with sign-off's timer and settings, to
find what the grade needs. Release 2.1's top differs from 2.0's only in two
gates on ``tck`` paths, so the figures hold for it too.

The layouts are those of the development build, whose GDS and DEF equal
``runs/release_2_0.sha256``. The commands are those of ``make
speed-grade-study``, which checks that the build folder holds those layouts and
never rebuilds one:

- ``signoff run signoff/cdec_slice_1200.toml --only timing`` and the same for
  ``cdec_top_1200``, each with its own ``--out`` under ``build/study/``. The
  grade's configurations pass ``CORE_PERIOD_PS`` = 833 to the same SDC files
  as the base product's.
- ``--only power,ir`` of the same configurations with the design description
  moved to release 2.0's own RTL and testbench, because main's testbench
  expects 3.0's ``IDCODE``, which 2.0's netlists do not read. The workload runs
  ``clk`` at 0.833 ns.
- Flat timing of each level at 833 ps from those runs (``tools/flat_timing.sh``
  with the grade's modes file), with a list of every failing endpoint, and
  ``scripts/timing_classes.py``, which sorts them into classes.

``make speed-grade-study THREADS=8`` ran once at commit 6335188 on
25 December, from 08:37 to 09:48, and passed. The same commands run one by one
earlier that morning gave the same figures. The figures at 943 ps come from
release run 2.1 (run record *Release 2.1 run*), which signed off the same two
layouts.

Timing at 833 ps
----------------

Every failure is a setup path at SS inside a slice. No hold path fails at
either corner, no top-level path fails, and no path through a port or across
the slice boundary fails.

The slice alone, with the grade's port budgets (sign-off's ``slack`` check):

=========  ======  ===========  =========  ========  ==========
mode       corner  setup (ps)   TNS (ps)   failing   hold (ps)
=========  ======  ===========  =========  ========  ==========
func       SS      -28.4        -677.3     70        +22.9
func       FF      +104.8       0          0         +4.2
shift      SS      +3,744.9     0          0         +22.8
shift      FF      +3,860.4     0          0         +4.0
capture    SS      -28.4        -652.7     67        +22.9
capture    FF      +104.8       0          0         +4.2
mbist      SS      -28.4        -677.3     70        +22.9
mbist      FF      +104.8       0          0         +4.2
=========  ======  ===========  =========  ========  ==========

The top with the slices' Liberty views: every mode meets setup and hold at
both corners. The worst setup is +54.9 ps at SS (``func``, ``capture``,
``mbist``, ``tap``; from ``u_tile_buf.write_pointer[0]`` to
``u_ingress.error_count_gray[4]``), and the worst hold +10.5 ps at FF
(``shift``). The one failing item is the minimum period of the slices' clock
pins, which the views carry from the slice's own worst path:

    fail min_period/func/SS: -0.042531 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss, by 0.1701 ns in all

It fails alike in ``capture``, ``mbist`` and ``tap`` at SS.

Flat, the top with its four slices (``scripts/flat_timing.tcl``):

=========  ======  ===========  =========  ========  ==========  ===========  ========
mode       corner  setup (ps)   TNS (ps)   failing   hold (ps)   insertion    skew
=========  ======  ===========  =========  ========  ==========  ===========  ========
func       SS      -29.5        -2,947.8   304       +30.4       419.8 ps     61.3 ps
func       FF      +203.7       0          0         +9.3        254.1 ps     45.5 ps
shift      SS      +479.4       0          0         +30.4
shift      FF      +739.0       0          0         +9.3
capture    SS      -64.6        -9,398.6   480       +30.4
capture    FF      +203.7       0          0         +9.3
mbist      SS      -29.5        -2,956.5   304       +30.4
mbist      FF      +203.7       0          0         +9.3
tap        SS      -29.5        -2,956.5   304       +30.4
tap        FF      +203.7       0          0         +9.3
=========  ======  ===========  =========  ========  ==========  ===========  ========

The slice read flat on its own gives -29.5 ps and 76 failing endpoints in
``func`` at SS, and -40.5 ps and 98 in ``capture``. The worst boundary paths
at SS keep +82.4 ps into the slices (``u_dispatch.slice_data[47]`` to
``u_slice3/in_data_q[47]``) and +133.9 ps out of them. Clock insertion and
skew do not depend on the period and stay within 600 and 100 ps.

Failing endpoints by class
--------------------------

The classes are the same in each of the four slices, so one slice's are
given. Depth counts cell stages, the shares are of cell delay, wire delay and
the clock skew term (capture less launch latency, negative where the capture
clock is earlier), and the Vt mix counts the cells of the failing paths.

============================  =======  =====  ======  =========  =====  =====  =====  ==========
class (start to end)          mode     count  worst   TNS (ps)   depth  cell   skew   RVT/LVT/
                              at SS           (ps)                                    SLVT
============================  =======  =====  ======  =========  =====  =====  =====  ==========
decode: ``u_index_unpack``    func     41     -29.5   -424.3     14.3   90%    7%     27/56/16%
word select to first word     capture  63     -64.6   -1,750.0   14.5   90%    7%     21/62/18%
gather: ``head_bank`` to      func     32     -23.6   -288.7     10.6   89%    8%     52/28/19%
the gather register           capture  56     -40.5   -596.9     11.2   89%    8%     45/27/27%
color-list SRAM read data     func     3      -10.2   -24.0      8.7    92%    7%     77/15/8%
to the collar's fold          capture  1      -2.7    -2.7       13.0   90%    6%     50/29/21%
============================  =======  =====  ======  =========  =====  =====  =====  ==========

Wire delay is 1 to 4% of every class, so placement is not the cause. The
``mbist`` and ``tap`` modes give the ``func`` classes. No class starts or ends
at a port, none crosses the slice boundary, and only the last is bound to an
SRAM (the color-list macro's ``rd_out``, timed from its typical view with the
10% derate, so it is an estimate).

The decode class is the prefetch of the next tile's first index-map word. The
one-hot word select picks one of 32 words (an AND-OR tree of 32), then the
word is shifted down by the tile's start offset (64 bits by up to 63) into
``first_word``. The worst path, read flat in ``capture`` at SS:

::

   67.7  475.6 ^ u_slice1/u_decode.u_index_unpack.word_select[4]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
   80.7  636.3 ^ u_slice1/rebuffer766/Y (BUFx2_ASAP7_75t_L)
   72.5  708.8 ^ u_slice1/_31119_/Y (OA332x1_ASAP7_75t_R)
   54.8  915.1 ^ u_slice1/_31147_/Y (AO32x2_ASAP7_75t_SL)
   53.8 1001.9 v u_slice1/_31578_/Y (AO32x1_ASAP7_75t_L)
   74.9 1226.4 v u_slice1/_31658_/Y (AO332x1_ASAP7_75t_R)
        1226.5   data arrival time
        1161.9   data required time
        -64.6   slack (VIOLATED)

The gather class runs from the register file's bank select through the
32-to-1 lane selection into the gather register. The bank select
(``head_bank``) is one flop that drives every bank mux of the eight lanes, so
its buffer tree of six stages takes 279 ps of the 702 ps from its output to
the gather register, in sign-off's slice run in ``func`` at SS. The lane
selection after it is six gates, five of them RVT:

::

     1    1.7968    0.0358    0.0728    0.3403 ^ u_gather.head_bank$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    23   30.3780    0.1039    0.0881    0.6192 ^ rebuffer2879/Y (BUFx4_ASAP7_75t_L)
     8    7.1605    0.0976    0.0809    0.7001 v _36299_/Y (OAI22x1_ASAP7_75t_R)
     1    0.8922    0.0225    0.0869    0.7870 v _37941_/Y (AO222x2_ASAP7_75t_R)
     1    0.5866    0.0180    0.0515    1.0428 v _37953_/Y (AO32x1_ASAP7_75t_R)
                                        1.0428   data arrival time
                                       -0.0238   slack (VIOLATED)

The worst endpoint is ``u_gather.u_gather.beat_data[126]`` (-23.8 ps in
sign-off's slice run, -23.6 ps flat, in ``func``).

The SRAM class runs from the color-list macro's read data through the
collar's fold of eight 32-bit groups (each multiplied by x^k before the XOR,
specification, section "Memory BIST") into ``folded_q``, which feeds the MISR.
The worst endpoint is ``u_color_ram.u_collar.folded_q[2]`` from ``rd_out[251]``
(-10.2 ps, 8 stages, mostly RVT).

``capture`` is worse than ``func`` on the same decode path in the flat reading
(-64.6 against -29.5 ps), and worse flat than in the slice alone (-40.5 ps).
In the flat ``capture`` session the last six gates of the decode path are 4 to
10 ps slower each than in the slice's own session, with the same cells, the
same input slews and the same loads, and with every pin of those gates
unknown to case analysis in both sessions (a scratch session of each, with
the path reported pin by pin). In ``func`` the two readings agree. We have not
found the cause, and the plan below takes the flat figure.

Power and drop
--------------

Power is sign-off's figure at the typical corner over the workload
(``+test=workload``), each SRAM with 5 mW added to its Liberty power.

==============  ==================  ==================  ==================  ==================
class           slice, 943 ps       slice, 833 ps       top's own and its   top's own and its
                                                        SRAMs, 943 ps       SRAMs, 833 ps
==============  ==================  ==================  ==================  ==================
clock           1.72 mW             1.95 mW             2.08 mW             2.36 mW
sequential      5.72 mW             6.48 mW             4.96 mW             5.62 mW
combinational   4.55 mW             5.15 mW             8.49 mW             9.61 mW
macros          18.84 mW            19.98 mW            43.46 mW            46.49 mW
total           30.83 mW            33.55 mW            59.00 mW            64.07 mW
leakage         0.28 mW             0.28 mW             0.52 mW             0.52 mW
==============  ==================  ==================  ==================  ==================

Leakage is counted inside the classes above the total and is given apart.
Clock, sequential and combinational power grow by 13.2%, the ratio of the
periods, since the workload's activity per cycle is the same. The macros grow
less, because the 5 mW a macro is fixed. The block at 833 ps draws
64.07 + 4 x 33.55 = 198.3 mW, against 182.3 mW at 943 ps (8.7% more).

At 943 ps the top's run took each slice's power from the slice's whole
sign-off run. At 833 ps no such run exists, since the slice fails setup there,
so the top's figure of 64.07 mW leaves out the slices, and the block's figure
above is the sum of the two runs.

=========  ==========  ================  ================  ======
level      rail        943 ps            833 ps            limit
=========  ==========  ================  ================  ======
slice      VDD         0.274%            0.310%            0.4%
slice      VSS         0.271%            0.300%            0.4%
top        VDD         1.362%            1.484% (slices    2.0%
                                         left out)
top        VSS         1.659%            1.665% (slices    2.0%
                                         left out)
=========  ==========  ================  ================  ======

The top's worst drop sits at a tile-buffer macro in the north band on VSS and
at an SRAM clock buffer on VDD, far from the slices, which is why leaving the
slices out changes it little. If every current of the top rose by 13.2%, the
worst rail would read 1.659% x 1.132 = 1.88%, which bounds the grade's figure
from above. The slice keeps 0.09% of its 0.4%.

What each class needs
---------------------

=======================  ==============================================================
class                    what closes it
=======================  ==============================================================
decode, first word       Vt swap: over 80% of its cells are RVT or LVT and the slice uses
                         2.6% SLVT, far below the 25% limit, so moving the chain to
                         SLVT and sizing it is the first step (about 10 to 15% of
                         755 ps of cells). If that leaves ``capture`` short, an RTL
                         change: register the selected word in ``cdec_index_unpack``
                         and shift it in the next cycle. The prefetch already runs
                         ahead of the tile switch, so the tile rate and the latency
                         rules are unchanged, provided that the prefetch still ends
                         before the launch, which the decode unit testbench must show.
gather, bank select      RTL change in ``cdec_slice_gather``: one copy of the bank
                         select register for each lane (eight flops instead of one),
                         which removes most of the buffer tree. The crossbar stays one
                         stage and the index-map read reaches ``out_data`` in 4 cycles,
                         within the 6 allowed. Then Vt swap of the lane select, whose
                         cells are half RVT.
color-list SRAM to fold  Vt swap and sizing of the fold (77% RVT). If it stays short,
                         an RTL change in ``cdec_mbist_collar``: fold four groups into
                         each of two 32-bit registers and combine them in the next
                         cycle. That puts one cycle more between a read and its MISR
                         step, which the controller's 15 cycles before the fail flags
                         are sampled cover, and leaves the signatures unchanged. The
                         functional read path does not pass through the fold.
top and boundary paths   nothing: +54.9 ps at the top and +82.4 ps across the boundary
hold                     nothing at 833 ps; hold does not depend on the period
clock tree               nothing: 419.8 ps and 61.3 ps flat
=======================  ==============================================================

No failing path breaks a latency rule, and no fix here needs one broken. The
gather class is the one that the rule of a single crossbar stage binds, and it
closes without a new stage.

Plan for release 3.0
--------------------

The levels are built once, for the grade, and signed off with both
configurations on the same layouts. At 943 ps the same layouts then keep
110 ps more setup slack, and hold is the same in both.

- Constraints and flow. The flow's constraints take ``CORE_PERIOD_PS`` = 833,
  so synthesis, placement, the clock tree and repair all work to the grade. The
  slice's port budgets follow (600, 515 and 390 ps outside), and the top's
  port budgets stay in picoseconds. The slice's views for the top are written
  from the grade's constraints, one corner a session. ``make signoff`` gains
  the grade's whole sign-off of both levels beside the base product's, and
  flat timing, the flat clock, the Liberty comparison and the timed
  simulation (MBIST at 833 ps) run for both.
- RTL. The bank select copies in ``cdec_slice_gather`` go in first, because
  the gather class is the one that no Vt swap alone is sure to close and the
  crossbar may not take a stage. The register in ``cdec_index_unpack`` and
  the split fold in ``cdec_mbist_collar`` follow only if the placed slice at
  833 ps still misses in those classes. Each change needs its unit testbench
  and the top's testbench, which no longer rests on a stage's latency.
- Floorplan. The outlines stay (slice 14,450 to 14,760 um2 at 53%, top at most
  92,900 um2). Vt swap adds no area, and the copies of the bank select add
  seven flops a slice.
- Power grid. The slice keeps 0.09% of drop in hand and the top at least
  0.12% by the bound above. The grid stays, and the top's north band, where
  its worst drop sits, gets the first added straps if the grade's sign-off
  reads above 1.9%.
- Clock tree. No change. Insertion and skew do not depend on the period.
- Spare cells. The reach of a spare gate comes from the tenth percentile of
  register endpoint slack at SS (specification, section "Spare cells"). Every
  setup slack on ``clk`` falls by 110 ps at 833 ps, so on 2.0's layouts the
  top's tenth percentile moves from 226.7 to about 116.7 ps and the slice's
  from 313.3 to about 203.3 ps. That gives a reach of about 26 um at the top
  (58 um at 943 ps) and 53 um in the slice (78 um). The slice's grid keeps
  every register within about 21 um of a group, so it stands. The top's
  bands must be denser: at 26 um the north band needs about 32 groups and
  the output band about 14, against 10 and 6. The count is set from the
  tenth percentile of 3.0's placed top at 833 ps
  (``make endpoint-slack-cdec_top`` with the grade's constraints), since a
  top built for the grade has more slack at 833 ps than 2.0's.
  Release 2.1 found four registers near the TAP beyond a full group's reach
  once its ECO had used two cells of ``spare_g07``, the only group there. In
  3.0 the TAP, its data registers and the result copy get two groups of their
  own, so that after an ECO there one full group stays within reach of each
  of their registers. The spare check is run with one of the two marked used
  to show it.

Known weaknesses
----------------

- The slice has no whole sign-off run at 833 ps, so the top's power and drop
  leave the slices out. The block's power is the sum of two runs, and the
  top's drop at the grade is bounded from above by scaling, not measured.
- The decode path is 35 ps worse in the flat ``capture`` session than in the
  slice's own, from slower gates with the same cells. The cause was not
  traced.
- The spare reach at 833 ps is derived from the 943 ps percentiles less
  110 ps, not measured on a layout built for the grade.
- The SRAM class rests on the macros' typical views with the 10% derate, so
  its slack is an estimate.
- The study times release 2.0's layouts, built for 943 ps. A layout built for
  833 ps will place, size and buffer differently, so the classes show where
  the grade is short, not what 3.0's slack will be.
