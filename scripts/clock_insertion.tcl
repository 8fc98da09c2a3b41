# Clock insertion delay and skew of a routed level at one corner, from the clock
# port to every flop, latch and SRAM clock pin.
# Run in openroad with CLOCK_VARS (the flow's vars.tcl), CLOCK_DEF, CLOCK_SPEF,
# CLOCK_CORNER (slow or fast) and CLOCK_LIMITS {insertion_ps skew_ps}.
#
# The plan's budget counts the clock port's driving cell and the derates apart,
# so the clock is read bare: no driving cell, no derate, no uncertainty.

foreach name {CLOCK_VARS CLOCK_DEF CLOCK_SPEF CLOCK_CORNER CLOCK_LIMITS} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
source $::env(CLOCK_VARS)
set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]

foreach lib $::env($libraries) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

set clock [lindex [get_ports clk] 0]
create_clock -name clk -period 943 $clock
set_propagated_clock [all_clocks]

# arrival of the rising edge at each sink, by kind; the lockup latches are
# shown but left out of the figures, which the plan sets for flops and SRAMs
set kinds {flop latch sram}
foreach kind $kinds {
  set times($kind) {}
}
# Spare registers have their clock tied low and are no sinks of the tree.
set spares 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set cell [get_cells -of_objects $pin]
  if { [string match spare_* [get_full_name $cell]] } {
    incr spares
    continue
  }
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { [string match fake* $master] } {
    set kind sram
  } elseif { [string match DLL* $master] || [string match DHL* $master] } {
    set kind latch
  } else {
    set kind flop
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival > 1e6 || $arrival < -1e6 } {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend times($kind) [list $arrival [get_full_name $pin]]
}

puts "spare registers left out: $spares"
set all {}
foreach kind $kinds {
  if { [llength $times($kind)] == 0 } {
    continue
  }
  set sorted [lsort -real -index 0 $times($kind)]
  set values [lmap entry $sorted { lindex $entry 0 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%-6s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps  (latest %s)" $kind [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [lindex $sorted end 1]]
  if { $kind ne "latch" } {
    lappend all {*}$values
  }
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr { $insertion - [lindex $all 0] }]
puts [format "corner %s: insertion %.1f ps, skew %.1f ps over %d sinks" $corner $insertion $skew [llength $all]]

lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit
if { $insertion > $insertion_limit || $skew > $skew_limit } {
  puts [format "FAIL insertion %.1f ps against %s, skew %.1f ps against %s" $insertion $insertion_limit $skew $skew_limit]
  exit 1
}
puts "PASS"
