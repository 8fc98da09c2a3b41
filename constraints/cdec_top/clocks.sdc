# Core clock
if {$::sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 943
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TAP clock
# tck is asynchronous to clk. The paths between them are bounded in crossings.sdc rather than
# put in clock groups, so that every crossing keeps a maximum delay.
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
