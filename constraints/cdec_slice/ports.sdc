# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A path across the slice boundary runs flop to flop over the top's wires. At period T it has
# (T - 28 - 33 - 15) / 1.05 - 126 - 30 ps of logic and wire: about 670 ps at 943 ps and 565 ps
# at 833 ps. Where the slice end is a register at the pin, the slice keeps 150 ps of it and the
# top the rest (520 or 415 ps). The outside side also carries the 126 ps clock-to-Q (inputs) or
# the 33 ps setup and 15 ps margin (outputs), all late-derated by 5%, and the ~31 ps of derate on
# the clock path that the two ends do not share:
#   inputs:  1.05 * (126 + 520) + 31 = 710 ps    1.05 * (126 + 415) + 31 = 600 ps
#   outputs: 1.05 * 520 + 33 + 15 + 31 = 625 ps  1.05 * 415 + 33 + 15 + 31 = 515 ps
# which leaves the slice 205 ps (33 + 15 + 1.05 * 150) after an input and 290 ps
# (1.05 * (126 + 150)) before an output at either period.
# The reset keeps 350 ps inside the slice for its tree, so the top has 320 or 215 ps:
#   1.05 * (126 + 320) + 31 = 500 ps            1.05 * (126 + 215) + 31 = 390 ps
set boundary_budgets {
  943 {register_input 710 register_output 625 reset_input 500}
  833 {register_input 600 register_output 515 reset_input 390}
}
if {![dict exists $boundary_budgets $::sdc_core_period]} {
  error "ports.sdc: no boundary budgets for a core period of $::sdc_core_period ps"
}
set budgets [dict get $boundary_budgets $::sdc_core_period]
set register_input_delay [dict get $budgets register_input]
set register_output_delay [dict get $budgets register_output]

# Tile input from dispatch
set tile_inputs [get_ports {in_valid in_data* in_config*}]
set_input_delay {*}$outside -max $register_input_delay $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $register_output_delay [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Sample output to the top's register slice
set sample_outputs [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$outside -max $register_output_delay $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# out_ready drives the skid buffer's load enables directly, and comes from the registered ready of
# the top's output register slice just below the slice's south edge. Its split is turned round:
# 150 ps of top wire and the rest inside the slice, so 1.05 * (126 + 150) + 31 = 320 ps outside
# at either period.
set_input_delay {*}$outside -max 320 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# MBIST commands and results
set mbist_inputs [get_ports {mbist_run mbist_clear mbist_write mbist_read mbist_addr* mbist_value}]
set_input_delay {*}$outside -max $register_input_delay $mbist_inputs
set_input_delay {*}$outside -min 0 $mbist_inputs
set mbist_outputs [get_ports {mbist_fail* mbist_signature*}]
set_output_delay {*}$outside -max $register_output_delay $mbist_outputs
set_output_delay {*}$outside -min 0 $mbist_outputs

# Reset
# rst_n comes from the top's per-slice reset register and fans out to the synchronous reset of
# every functional flop.
set_input_delay {*}$outside -max [dict get $budgets reset_input] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
# Each chain enters the slice straight from the block's scan_in pin, which the tester drives up
# to 4 ns after the 10 ns shift clock's edge, and the top's buffers and wires to the slice take up
# to 2 ns more. Each chain leaves through the slice's own lockup latch, which opens in the low half
# of the shift clock. The top keeps 4 ns after scan_out for its wires and its next segment.
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The tester neither drives nor strobes the chains at speed, but the scan flops' shift inputs keep
# an unconditional setup check, so only hold is timed on the chain pins outside shift.
if {$::sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# scan_en reaches the slice through the top's buffer tree only: 4 ns of tester delay at the
# block's pin plus 1 ns of top tree.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en changes only between shift and capture, at shift speed, so the flow, which times
# it at speed, checks only its hold.
if {$::sdc_free_test} {
  set_false_path -setup -from [get_ports scan_en]
}

# Test mode
# test_mode comes from a TAP register on tck and is static while it is used. It must settle
# within one tck cycle of the update that sets it: 10 ns at the top and 10 ns inside the slice.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
