# Crossings between clk and tck
# Each crossing is bounded by a maximum delay without clock latency, and its hold check is
# dropped because the two clocks have no phase relation.

# MBIST start, tck to clk
# A one-tck pulse into a two-flop synchronizer. One clk period keeps the start latency as
# simulated, within a cycle.
set start_sync [get_cells u_mbist.u_start_sync.meta*]
set_max_delay $::sdc_core_period -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# Test mode, tck to clk
# A static register, written over the TAP before scan or MBIST and constant while they run.
# It must settle within one tck cycle of its update: 10 ns to the slices' pins and the top's
# own loads, and 10 ns more inside a slice.
set_max_delay 10000 -ignore_clock_latency -from $test_mode_register -to [get_clocks clk]
set_false_path -hold -from $test_mode_register -to [get_clocks clk]

# The slices' test_mode pins are named too, since a slice read by its view may hold no check there.
set slice_test_mode [get_pins -quiet u_slice*/test_mode]
if {[llength $slice_test_mode]} {
  set_max_delay 10000 -ignore_clock_latency -from $test_mode_register -to $slice_test_mode
  set_false_path -hold -from $test_mode_register -to $slice_test_mode
}

# MBIST done, clk to tck
# A level into a two-flop synchronizer; it rises once a run ends and falls only at core reset.
set done_sync [get_cells u_tap_results.u_done_sync.meta*]
set_max_delay $::sdc_core_period -ignore_clock_latency -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync

# MBIST results, clk to tck
# The pass flags and signatures are stable from the clk edge that sets done, and the copy loads
# them no earlier than the third tck edge after done reaches its synchronizer. One tck period
# leaves a cycle spare.
set result_copy [get_cells {u_tap_results.pass_copy* u_tap_results.signature_copy*}]
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -to $result_copy
set_false_path -hold -from [get_clocks clk] -to $result_copy

# Error count, clk to tck
# Gray-coded, one bit a synchronizer. Bits of successive codes must not overtake each other, so
# the bound is one clk period, the shortest time between two increments.
set error_sync [get_cells u_tap.g_error_sync*u_sync.meta*]
set_max_delay $::sdc_core_period -ignore_clock_latency -from [get_clocks clk] -to $error_sync
set_false_path -hold -from [get_clocks clk] -to $error_sync
