# Core clock
if {$::sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 943
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
