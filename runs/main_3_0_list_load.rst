Main's layout with the list load's fixed ready cycle
====================================================

The gather's one-cycle wait after idle (c8f0212) removed the idle ROP beat
only for a run that starts from idle. After a one-cycle gap in the input, an
idle L2 cycle or a one-beat configuration packet between 8-beat tiles, the
tile after the gap started its gather at once, through the path for a tile
that follows the last index word of the one before, and the spare cycle was
gone. When the next tile's part color word then delayed a list load by one
cycle, the bank was ready a cycle late, and the wait turned that into two
idle cycles on ``rop0``, because ``bank_usable`` also needed the held ready
flag or ``tile_released``, and both were low by then.

We mended the list load instead (4e185ca). A load now records whether any
of its reads waited on a color-list write, and if so it makes its bank ready
in the cycle after its last read is granted, which is the cycle of its last
register-file write. Without a wait the bank is ready one cycle after that
write, as before. Either way the bank is ready in the sixth cycle after the
load starts, cycle 43 of its tile at full rate. The gather reads a bank's
colors two cycles after its first index read, so the word written in the
ready cycle is in place in time. A new assertion in the list load checks that
a ready bank takes no write but its last word. With the bank's ready cycle
fixed, the gather's wait was no longer needed, and the gather is back to
release 2.x's, which starts a tile in the cycle its bank is ready. The bench
takes 2,149 cycles again (2,150 with the wait).

Bench
-----

The new top-bench test ``input_gap`` sends 16 widest tiles at full rate, one
idle L2 cycle, and 16 more in which slice 0's seventh tile has 3, 4, 5 or 6
colors, once with the idle cycle and once with a one-beat configuration
packet in its place. Every ROP stream may show one idle cycle, before its
first tile after the gap, and no other. ``make bench-review-fail`` runs it on
older RTL, where it fails as it must:

=======  ==========================================================================================
RTL      first error
=======  ==========================================================================================
4ade219  ``rop0 case input_gap_3 with beat 129 idle: 2 idle cycles with rop0_ready high before tile
         5 beat 0`` (all 8 plays; ``back_to_back`` and ``tms_power_up`` pass)
975b65d  ``back_to_back`` fails first, as before, and ``input_gap`` then reports ``1 idle cycle
         ... before tile 5 beat 0`` in all 8 plays, besides the one allowed at the gap
=======  ==========================================================================================

On main's RTL both sign-off runs below passed their bench (16 of 16 at the
top, 15 of 15 in the slice), and every play showed one idle cycle on each of
``rop0`` to ``rop3`` at the gap and none elsewhere. ``make unit-benches``
passed 11 of 11 and ``make bench-added-stages`` 6 of 6. Note that the bench
files were still being edited while the development build's two sign-off
runs read them, so the bench results that count are those of the clean run
below.

Layout
------

Both levels were built again from 4e185ca with ``make cdec_top-final`` on 8
threads, 20:47 to 21:00 on 25 December. The first attempt stopped at the
top's synthesis, which reported neither the kit's cells nor the slice's view
as known modules, six seconds after the slice's views were written. The same
synthesis script with the same inputs then ran through by hand, and the
second ``make cdec_top-final`` built the top without a change. The cause was
not traced.

Neither level needed a change to its flow. The slice's global route ended
without overflow at +1.1 ps in the flow's timer, and +7.1 ps after routing.
At the top, global route found 4,733 nets into or over the slices that needed
sharper edges and added 5,597 buffers (4,398 and 5,099 on the layout before),
with +92.5 ps. The ECO stage took 109 buffers off the scan_out wires and its
repair_design added 110 buffers in 73 nets, and it ended with +79.1 ps setup
and +10.8 ps hold, with no router marker.

Repair_design now reports 36 pins among the slices whose input edge could
exceed 71 ps with switching neighbours, against 11 on the layout before. The
worst is 124 ps, on the buffer that a slice's ``mbist_signature`` output
drives. The top can't size a slice's driver.

Sign-off
--------

``signoff run signoff/cdec_slice.toml --record`` (21:02 to 21:19) and then
``signoff run signoff/cdec_top.toml --record`` (21:19 to 21:48) each ended
with SIGNOFF PASS, and 00e0a93 records their figures::

    SIGNOFF PASS cdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===========  ===========  ===========  ===========
figure                     slice 4ade   slice now    top 4ade     top now
=========================  ===========  ===========  ===========  ===========
cells at synthesis         24,663       24,645       8,608        8,650
cell area (um2)            5,607.0      5,610.1      3,053.8      2,913.8
setup slack SS (ps)        +8.9         +4.8         +101.3       +101.5
hold slack FF (ps)         +5.1         +6.1         +9.3         +11.1
power (mW)                 30.86        30.80        184.54       183.73
wire length (um)           295,492      295,627      267,226      272,628
bench cycles               2,150        2,149        2,150        2,149
=========================  ===========  ===========  ===========  ===========

Drop is 0.27% in the slice and 1.66% at the top. The top's cell area fell by
140 um2 although global route added more crosstalk buffers, because its
timing repair then removed 874 buffers and sized 1,287 cells down.

The project's own steps
-----------------------

The steps of ``make signoff`` after the two sign-off runs ran on the same
build with ``scripts/ci_steps.sh`` (21:48 to 22:03), with the stuck-at runs
started on the final netlists at 21:02. All 17 passed.

=========================  ======  ===============================================================
step                       result  figures
=========================  ======  ===============================================================
flat-timing-cdec_slice     pass    worst setup +4.8 ps (SS), hold +6.4 ps (FF)
flat-timing-cdec_top       pass    setup +29.9 ps (capture, SS), hold +9.9 ps (FF), insertion
                                   435.3 ps, skew 55.6 ps (SS)
liberty-vs-flat            pass    no view more than 5.0 ps more optimistic than flat; at most
                                   2.99 ps (``u_slice2/scan_out[2]``, hold at FF)
cdec_slice-clock           pass    252.8 ps, 18.3 ps skew (SS)
cdec_top-clock             pass    426.3 ps, 42.8 ps skew, trunk matched within 12.1 ps (SS)
slvt-share                 pass    slice 0.9%, top 10.5%, flat 2.3% of 140,554 cells
mbist-netlist              pass    12 signatures as the model's, the stuck macro fails
mbist-netlist-wait         pass    done-edge, reset and test-mode runs
scan-shift-cdec_slice      pass    4 chains of 2,184 and 2,185 flops, 0 mismatches
scan-shift-cdec_top        pass    16 chains of 2,408 to 2,410 flops, 0 mismatches
reset-unknowns             pass    20,000 checks, 0 unknown
cdec_slice-check           pass    aspect 1.501, chains as reported
cdec_top-check             pass    aspect 2.001, chains as reported
spare-check-cdec_slice     pass    worst register 33.32 um of 78 um
spare-check-cdec_top       pass    worst register 43.96 um of 58 um, none beyond
atpg-wait                  pass    slice 3,284 patterns, 86.12% and 100.00%; top 12,544, 85.78%
                                   and 100.00%; both read back with 0 mismatches
sdf-sim-wait               pass    6 of 6 timed runs with 0 timing check violations
=========================  ======  ===============================================================

The two steps that failed on the layout before pass on this one, with no
change to the steps. The view's optimism at ``u_slice1/in_data[73]`` (5.08 ps)
is gone. The timed MBIST run at SS no longer trips the check on the shift
input of ``u_ingress.error_count_gray[5]``, whose path from
``u_slice0/scan_out[3]`` has half a period at speed and is false by the
constraints. The kit's cell model still checks that input whatever
``scan_en`` is, so a later layout can trip it again.

Clean run
---------

``make signoff`` ran once in a fresh worktree of commit 7f042f7 with an empty
build folder and HOME, from 22:05 to 23:07 on 25 December, with 8 threads for
the flow and 8 jobs for the sign-off command. It rebuilt both levels' GDS
equal by SHA-256 to the development build's, and ended::

    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    23 passed, 0 failed

``record`` compared 20 figures of the slice and 21 of the top with
``runs/signoff.csv`` and passed, and the bench runs in both sign-offs read
the committed testbench with ``input_gap``. The own steps gave the same
figures as above: the same stuck-at pattern counts read back with 0
mismatches, 0 violations in all six timed runs, and the same flat timing.
The top's synthesis ran through at the first attempt.

Known weaknesses
----------------

- ``input_gap`` is a directed test with the gap in one place and one tile of
  few colors. Random tiles at full rate are not checked for idle cycles.
- No sign-off step models crosstalk. The layout's repair is on, and 36 pins
  keep edges over its 71 ps mark, up to 124 ps.
- The timed runs check a flop's shift input at speed, where the constraints
  make it false, and can't leave that check out apart from the flop's data
  checks.
- The cause of the development build's failed first top synthesis is not
  known. It did not recur in the clean run.
- The flow can't see the shift budget of the scan_out wires. The ECO stage
  handles those wires by name.
- DRC runs on the sampled windows only.
- The hand-off views were not built from these layouts.
- At 833 ps, ``signoff run signoff/cdec_slice_1200.toml --only timing`` on
  this slice read -47.3 ps at SS in func, capture and mbist (216 endpoints,
  TNS -3,689 ps), from ``u_decode.u_color_rebuild.tile_width_code[8]`` to
  ``color[22]``, against -21.0 ps and 39 endpoints on the layout before. The
  slice is laid out for 943 ps only, and the grade is not signed off.
- Every weakness of the record *Main's layout at 1.06 GHz* that the changes
  above do not name still holds.
