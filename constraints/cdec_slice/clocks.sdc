# Core clock
# The base product runs at 943 ps. A speed grade's sign-off configuration gives its own
# at-speed period in CORE_PERIOD_PS (833 for the 1.2 GHz grade).
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set ::sdc_core_period $::env(CORE_PERIOD_PS)
} else {
  set ::sdc_core_period 943
}
if {$::sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period $::sdc_core_period
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
