# Test-mode register of the TAP
# test_mode is a tck register, so it is held at its output pin. Where the flop gives only QN,
# that pin carries the inverse.
set test_mode_register [get_cells u_tap.test_mode*]
set test_mode_pin [get_pins -of_objects $test_mode_register -filter "direction == output"]
if {[llength $test_mode_pin] != 1} {
  error "test.sdc: expected one output pin on the test_mode register, found [llength $test_mode_pin]"
}
set test_mode_inverted [expr {[get_property $test_mode_pin lib_pin_name] eq "QN"}]

# Scan enable
# Held at its value in every sign-off mode. The flow leaves it free, so that both the
# functional and the shift input of every scan flop are timed and repaired.
if {!$::sdc_free_test} {
  if {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Test mode and core reset
# test_mode is high in scan capture, where the tester holds rst_n inactive, and low in every
# other at-speed mode, so that rst_n reaches the core there only through the reset
# synchronizer. In shift it is static but live, and crossings.sdc bounds it.
if {!$::sdc_free_test} {
  switch $::sdc_mode {
    func - mbist - tap {
      set_case_analysis [expr {$test_mode_inverted ? 1 : 0}] $test_mode_pin
    }
    capture {
      set_case_analysis [expr {$test_mode_inverted ? 0 : 1}] $test_mode_pin
      set_case_analysis 1 [get_ports rst_n]
    }
  }
}
