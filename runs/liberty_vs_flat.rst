Slice Liberty views against flat timing
=======================================

The top's flow and sign-off time each slice by its Liberty view, one view per
corner, and those views had not been compared with the slices read flat.
``make liberty-vs-flat`` times the top in every sign-off mode at SS and FF
twice. In one session the slices are read flat, from their routed netlist and
SPEF, and in the other by the slow or the fast view on the top's SPEF alone.
Both use the same timer, libraries, SDC and derates as ``make
flat-timing-cdec_top``, and the flat reading gives that check's boundary
figures within 0.1 ps in the at-speed modes. For every slice pin the script
takes the worst setup and hold slack of the paths through it. Read flat, that
is the worst slack at the pin's leaf loads on the far side of the boundary
(inside the slice for an input, at the top for an output). By the view, it is
the slack at the slice's input pin or at the top loads of its output. Pins are
matched by name. The script also reports the worst path of each boundary
class, from a top register on ``clk`` into a slice and from a slice into a top
register on ``clk``.

We ran the check as committed in f20cfc5 on the release build, the clean
checkout of commit 2eacb1d, whose views are the hand-off views (same
SHA-256):

::

   make liberty-vs-flat OWN_SIGNOFF_OUT=CHECKOUT/build/signoff \
     LIBERTY_VIEWS=CHECKOUT/build/flow/cdec_slice/results/asap7/cdec_slice/base

=====================  ================================  =================
input                  file                              SHA-256, first 16
=====================  ================================  =================
top netlist            ``cdec_top/layout/final.v``       5b9170020fc71a14
slice netlist          ``cdec_slice/layout/final.v``     5034a4ef5e77d2c9
top SPEF, SS and FF    ``cdec_top/parasitics/*.spef``    c3f5d7c5d1d273cb
slice SPEF, SS and FF  ``cdec_slice/parasitics/*.spef``  887f2c4e076e4277
slow view              ``cdec_slice_slow.lib``           0ffa254b2e0bce56
fast view              ``cdec_slice_fast.lib``           7e2d2622227a7720
=====================  ================================  =================

The 20 sessions took 100 s on 4 threads. The run passed:

::

   liberty_compare: PASS, no view more than 5.0 ps more optimistic than flat
   liberty_vs_flat: PASS

Results
-------

A positive difference (view minus flat) means that the view is optimistic.
Setup at SS and hold at FF are held to the bound. The other two pairs are
reported only. The worst boundary paths are the same in ``func``,
``capture``, ``mbist`` and ``tap``, and also in ``shift`` for hold.

=============  ======  =========  =========  ==========  =============================================================
class, check   corner  flat (ps)  view (ps)  difference  worst path by the view
=============  ======  =========  =========  ==========  =============================================================
into, setup    SS      130.19     130.96     +0.77       ``u_dispatch.slice_data[209]`` to ``u_slice0/in_data[209]``
out of, setup  SS      152.57     148.89     -3.68       ``u_slice3/mbist_fail[1]`` to ``u_mbist.pass[11]``
into, hold     FF      45.48      45.73      +0.25       ``u_dispatch.slice_valid[1]`` to ``u_slice1/in_valid``
out of, hold   FF      32.31      32.13      -0.18       ``u_slice0/out_data[34]`` to ``u_out0.g_entry[1].stored[34]``
into, hold     SS      112.89     112.03     -0.86       reported only
out of, hold   SS      68.04      68.79      +0.75       reported only
into, setup    FF      479.03     478.66     -0.37       reported only
out of, setup  FF      511.19     513.01     +1.82       reported only
=============  ======  =========  =========  ==========  =============================================================

In ``shift`` the worst setup paths are +9,187.19 ps flat against +9,187.96 ps
by the view into the slices, and +4,517.27 ps against +4,513.32 ps out of
them. These figures count only paths on ``clk``, so in ``shift`` they differ
from the flat timing's, whose worst setup into a slice is the TAP's
``test_mode`` register (+8,487.1 ps).

Over every pin, the largest differences are the same in every mode. The
last column is the largest optimism among the 200 worst pins by flat slack
in each mode. In ``capture``, where ``rst_n`` is held, the most pessimistic
input setup is -6.25 ps at ``u_slice0/rst_n``.

=============  ======  =====  ========  ==========================  =========  ================================  =========
class, check   corner  pins   optimism  at                          pessimism  at                                worst 200
=============  ======  =====  ========  ==========================  =========  ================================  =========
into, setup    SS      1,092  +2.47     ``u_slice2/in_data[101]``   -2.83      ``u_slice3/in_data[4]``           +2.19
out of, setup  SS      1,300  -0.37     ``u_slice3/out_data[119]``  -270.20    ``u_slice0/mbist_signature[13]``  -0.31
into, hold     FF      1,108  +1.47     ``u_slice3/in_data[37]``    -14.41     ``u_slice2/scan_in[2]``           +1.17
out of, hold   FF      1,060  +1.77     ``u_slice2/scan_out[2]``    -5.74      ``u_slice3/in_ready``             +1.13
into, hold     SS      1,108  +1.58     ``u_slice0/in_data[210]``   -21.68     ``u_slice1/scan_in[2]``           +1.22
out of, hold   SS      1,060  +4.92     ``u_slice0/scan_out[2]``    -0.73      ``u_slice3/in_ready``             +3.28
into, setup    FF      1,092  +1.15     ``u_slice3/in_config[1]``   -1.68      ``u_slice1/out_ready``            +1.15
out of, setup  FF      1,300  +5.22     ``u_slice2/mbist_fail[1]``  -158.97    ``u_slice1/mbist_signature[13]``  +5.22
=============  ======  =====  ========  ==========================  =========  ================================  =========

``shift`` adds the 16 ``scan_out`` pins to the output setup rows, where the
most optimistic figure is -0.31 ps at ``u_slice3/scan_out[0]``.

Largest differences
-------------------

The one figure above 5 ps is setup at FF out of ``u_slice2/mbist_fail[1]``
into ``u_mbist.pass[9]``, which is not held to the bound. The cause is the
slew at the boundary. By the view, the clock-to-output arc gives the slew at
the slice's pin from the load seen there, and the top's wire degrades it from
that point. Read flat, the slice's output buffer (``output350``, BUFx3) drives
the slice's and the top's wire as one net. Both readings reach the first top
inverter within 0.2 ps (361.39 ps against 361.52 ps), but its input slew is
68.5 ps by the view and 82.5 ps flat, so ``rebuffer2615`` and
``rebuffer2616`` are 4.9 ps faster by the view:

::

   flat   82.51   26.02  361.52 v rebuffer2615/A (INVx2_ASAP7_75t_R)
          14.51   68.41   43.70  405.23 ^ rebuffer2615/Y (INVx2_ASAP7_75t_R)
   view   68.46   16.19  361.39 v rebuffer2615/A (INVx2_ASAP7_75t_R)
          14.51   64.28   39.68  401.08 ^ rebuffer2615/Y (INVx2_ASAP7_75t_R)

The largest optimism held to the bound is +2.47 ps, setup at SS into
``u_slice2/in_data[101]``. There the data reaches the pin at the same time in
both readings (635.59 ps and 635.51 ps at the first slice buffer), so the
difference lies in the view's setup arc, which stands for the slice's input
buffer, two hold buffers and its clock tree. We did not split it further.

The large pessimism comes from two places. The MBIST signatures go to the TAP's
copy registers on ``tck`` under a 20 ns maximum delay that ignores clock
latency. The view's clock-to-output arc holds the slice's clock insertion,
which that exception cannot remove, so the view reads about 270 ps less slack
at SS. The hold of ``scan_in`` is 14 to 22 ps pessimistic by the view, which
we did not analyse.

Bound
-----

The views may be at most 5 ps more optimistic than flat, setup at SS and
hold at FF, at every matched pin and for the worst path of every class. That
is twice the largest optimism seen (2.47 ps) and below the 8 ps hold
uncertainty, so a rebuilt view with similar errors still passes. A boundary
pin that the views pass with the worst boundary hold slack (+32.1 ps at FF)
keeps at least +27 ps flat. The check also fails when a session, a figure or
a pin table is missing, when the two readings list different pins, and when
a pin that is timed flat has no slack by the view.

Two kinds of pin are left out of the bound and listed apart. The 10 ns
maximum delay from the TAP's ``test_mode`` register ends at the slice's
registers when the slice is read flat and at its pin when it is read by the
view, so the view counts the slice's own ``test_mode`` tree (about 210 ps) as
slack. The views are written from the flow's constraints, in which
``scan_in`` has no setup check, so they hold no setup arc for ``shift``. With
the slices read by their views, the top's ``shift`` mode therefore checks no
setup into a slice's chain input. Flat, those paths have at least 5 ns of
slack.

====================  ====  =========  =========  ================================================================
pin and check         pins  flat (ps)  view (ps)  reason
====================  ====  =========  =========  ================================================================
``test_mode``, setup  24    +8,484.58  +8,696.52  maximum delay ends at the registers flat, at the pin by the view
``scan_in``, setup    32    +5,077.06  none       no setup arc in the views
====================  ====  =========  =========  ================================================================

The pins are counted over the modes and corners where they are timed, and
each slack is the worst of them.

Failing case
------------

``make liberty-vs-flat-fail`` applies ``tests/cases/liberty_view_setup_arc.sed``
to copies of both views, which sets every value of the setup arc of
``in_data[209]`` to -300 ps (the slow view has -84 to -128 ps there). The
run took 120 s and failed the bound in every mode at SS, as the target
expects:

::

   liberty_compare: FAIL func SS into setup: worst path 29.21 ps more optimistic than flat, bound 5.0 ps
   liberty_compare: FAIL func SS into setup: u_slice1/in_data[209] 259.60 ps more optimistic than flat, bound 5.0 ps
   ...
   liberty_compare: FAIL 10 problems
   liberty_vs_flat-case: tests/cases/liberty_view_setup_arc.sed fails the bound, as expected

Release 2.0
-----------

Release 2.0 rebuilt both levels with spare cells, and the slice's flow views,
which the top reads, are now written from the hand-off constraints, so they
hold a setup arc on ``scan_in``.

On the first top of the rebuild the check failed once: setup at SS out of
``u_slice2/mbist_fail[0]`` into ``u_mbist.pass[8]`` read 5.57 ps more
optimistic by the view (385.09 ps flat, 390.66 ps by the view), while the same
pin of the other three slices read 2.6 to 3.9 ps pessimistic. The cause is the
one described above for ``mbist_fail[1]`` at FF, on a longer top wire: read
flat, the slice's ``BUFx2`` output buffer drives its own and the top's wire as
one net (60.4 ps of wire delay and 196.4 ps of slew at the first top
inverter), while the view gives the slice's pin a later arrival (23.5 ps) and
a slew from the lumped load, and the top's wire from the pin then costs only
39.6 ps and degrades the slew to 167.9 ps. The top was placed again to keep
its registers within the spare groups' reach (``runs/release_2_0.rst``), and
on that top the net is shorter and the check passes.

The setup arc on ``scan_in`` showed a second difference. Read by the views,
every ``scan_in`` pin had 27.7 to 29.5 ps more setup slack in ``shift`` at SS
than flat. The top's ``scan_in`` ports carry a budget that counts from the mean
clock arrival at the block's registers (*Lakelet-CDEC specification*, section
"Timing budgets"), and that mean takes in the slices' registers when they
are read flat and only the top's own when the slices are views. On the worst
pin, ``u_slice1/scan_in[1]``, the budget starts from a register clocked at
400.10 ps flat and from one clocked at 370.91 ps by the views, 29.19 ps
apart, which leaves 0.26 ps of the 29.45 ps to the view itself. So ``scan_in``
setup stays out of the bound, now for that reason, and is listed apart with
``test_mode``. By the same token, sign-off's top run with the slice views
reads paths from the ``scan_in`` ports into the slices about 29 ps more
optimistically than flat timing; they have more than 5.2 ns of slack.

On the re-placed top (development build, the sign-off runs of the slice at
12:18 and of the top at 17:10 on 24 December; ``make liberty-vs-flat``, 20
sessions, 99 s on 4 threads) the check passed:

::

   liberty_compare: PASS, no view more than 5.0 ps more optimistic than flat
   liberty_vs_flat: PASS

=============  ======  =====  ========  ===========================  =========  =================================
class, check   corner  pins   optimism  at                           pessimism  at
=============  ======  =====  ========  ===========================  =========  =================================
into, setup    SS      1,092  +3.15     ``u_slice2/in_data[254]``    -6.28      ``u_slice1/out_ready``
out of, setup  SS      1,300  -1.26     ``u_slice1/out_data[81]``    -271.61    ``u_slice1/mbist_signature[21]``
into, hold     FF      1,108  +1.53     ``u_slice0/out_ready``       -15.19     ``u_slice2/scan_in[1]``
out of, hold   FF      1,060  +2.54     ``u_slice2/scan_out[2]``     -1.56      ``u_slice3/mbist_fail[1]``
=============  ======  =====  ========  ===========================  =========  =================================

These are the ``func`` rows; ``shift`` adds the ``scan_out`` pins to the
output setup rows (most optimistic -0.16 ps, ``u_slice0/scan_out[0]``). The
worst paths of each class are within +0.76 ps (hold into the slices at FF)
and -3.64 ps (setup out of them at SS). Left out of the bound:

====================  ====  =========  =========  ================================================================
pin and check         pins  flat (ps)  view (ps)  reason
====================  ====  =========  =========  ================================================================
``test_mode``, setup  24    +8,502.34  +8,708.33  maximum delay ends at the registers flat, at the pin by the view
``scan_in``, setup    32    +5,243.72  +5,271.37  the port budget counts from another mean clock arrival in each
                                                  reading
====================  ====  =========  =========  ================================================================

Not compared
------------

- The typical view, since sign-off times no typical corner.
- The top's own views (``cdec_top_*.lib``), which no level above reads here.
- The ``clk`` pin's insertion arcs and pulse-width checks of the views.
- ``scan_en``, which is held constant in every mode and has no slack in
  either reading.
- Crosstalk, which neither reading models.
- Sign-off's own timer. Both readings use the layout program's timer, as the
  flat timing does.
