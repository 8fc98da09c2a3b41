# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the block's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# L2 stream
set l2_inputs [get_ports {l2_valid l2_data* l2_last}]
set_input_delay {*}$core_outside -max 425 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 425 [get_ports l2_ready]
set_output_delay {*}$core_outside -min 0 [get_ports l2_ready]

# ROP streams
set rop_inputs [get_ports rop*_ready]
set rop_outputs [get_ports {rop*_valid rop*_data* rop*_last}]
set_input_delay {*}$core_outside -max 380 $rop_inputs
set_input_delay {*}$core_outside -min 0 $rop_inputs
set_output_delay {*}$core_outside -max 380 $rop_outputs
set_output_delay {*}$core_outside -min 0 $rop_outputs

# TAP pins
# tdo changes on the falling edge of tck and is taken by the next device on the rising one.
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Scan pins
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# The tester neither drives nor strobes the chains at speed, but the scan flops' shift inputs keep
# an unconditional setup check, so only hold is timed on the chain pins outside shift.
if {$::sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# The same holds where a slice chain goes on into a top segment: its lockup latch opens in the
# low phase and feeds the segment's first shift input, which is selected only while scan_en is 1.
# At speed that path has half a period and misses, although no at-speed mode uses it.
if {$::sdc_mode ne "shift"} {
  set slice_chain_outputs [get_pins -quiet u_slice*/scan_out*]
  if {[llength $slice_chain_outputs]} {
    set_false_path -setup -through $slice_chain_outputs
  }
}

# scan_en changes only between shift and capture, at shift speed, so the flow, which times
# it at speed, checks only its hold.
if {$::sdc_free_test} {
  set_false_path -setup -from [get_ports scan_en]
}

# Core reset
# rst_n is asynchronous. Its path into the reset synchronizer is bounded to one clk period.
# Through the test-mode bypass the tester drives the core reset at shift speed, with the scan
# pins' 4 ns outside, so the bypass is bounded to the other 6 ns of the shift period.
set_max_delay 6000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $::sdc_core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset.sync_stage*]
set_false_path -hold -from [get_ports rst_n]

# TAP reset
# trst_n is asynchronous to tck and clears every TAP register directly. Its release is bounded
# to half a tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
