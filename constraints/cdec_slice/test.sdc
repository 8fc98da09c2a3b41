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

# Test mode
# High in scan capture and low in the other at-speed modes, MBIST included. It is static but
# live in shift, where the bound on it in ports.sdc applies.
if {!$::sdc_free_test} {
  switch $::sdc_mode {
    func - mbist { set_case_analysis 0 [get_ports test_mode] }
    capture      { set_case_analysis 1 [get_ports test_mode] }
  }
}
