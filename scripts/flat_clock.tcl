# Flat clock insertion delay and skew of the top with its four slices, at one
# corner, from the routed netlists and parasitics of both levels.
# Run in openroad with FLAT_TOP_VARS and FLAT_SLICE_VARS (the flow's vars.tcl),
# FLAT_TOP_DIR and FLAT_SLICE_DIR (results), FLAT_CORNER (slow or fast) and
# FLAT_LIMITS {insertion_ps skew_ps trunk_ps trunk_match_ps}. FLAT_TOP_NETLIST
# and FLAT_TOP_SPEF replace the top's 6_final.v and 6_final.spef.
#
# The trunk is read bare, as the plan counts it. Insertion and skew are read
# with the port's driving cell and the 5% late derate, as the specification's
# limit counts them.

foreach name {FLAT_TOP_VARS FLAT_SLICE_VARS FLAT_TOP_DIR FLAT_SLICE_DIR FLAT_CORNER FLAT_LIMITS} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
lassign $::env(FLAT_LIMITS) insertion_limit skew_limit trunk_limit match_limit

# both levels' libraries, the slice's views left out
source $::env(FLAT_SLICE_VARS)
set libraries $::env($key)
set lefs $::env(ADDITIONAL_LEFS)
source $::env(FLAT_TOP_VARS)
foreach lib $::env($key) {
  if { ![string match cdec_slice_* [file tail $lib]] && $lib ni $libraries } {
    lappend libraries $lib
  }
}
foreach lib $libraries {
  read_liberty $lib
}

# Linking needs the technology and the cells' LEF. The slices come from their
# netlist, and the design stays hierarchical so that each slice's parasitics
# can be read under its instance.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if { $lef ni $lefs } {
    lappend lefs $lef
  }
}
foreach lef $lefs {
  if { [file tail $lef] ne "cdec_slice.lef" } {
    read_lef $lef
  }
}

set top_netlist $::env(FLAT_TOP_DIR)/6_final.v
set top_spef $::env(FLAT_TOP_DIR)/6_final.spef
if { [info exists ::env(FLAT_TOP_NETLIST)] } {
  set top_netlist $::env(FLAT_TOP_NETLIST)
}
if { [info exists ::env(FLAT_TOP_SPEF)] } {
  set top_spef $::env(FLAT_TOP_SPEF)
}
read_verilog $::env(FLAT_SLICE_DIR)/6_final.v
read_verilog $top_netlist
link_design -hier cdec_top
read_spef $top_spef
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_DIR)/6_final.spef
}

create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]

# Pin arrivals are read only after a full update. Read before it, they crashed
# the timer.
report_worst_slack -max

# trunk: bare arrival at the first cell inside each slice
set trunk {}
foreach slice $slices {
  set pins [get_pins -of_objects [get_nets $slice/clk] -filter "direction==input"]
  if { [llength $pins] == 0 } {
    puts "FAIL no clock load inside $slice"
    exit 1
  }
  set arrival 1e9
  foreach pin $pins {
    set arrival [expr { min($arrival, [get_property $pin arrival_max_rise]) }]
  }
  lappend trunk $arrival
  puts [format "trunk  %s  %6.1f ps at %d pins" $slice $arrival [llength $pins]]
}
set trunk_max [tcl::mathfunc::max {*}$trunk]
set trunk_spread [expr { $trunk_max - [tcl::mathfunc::min {*}$trunk] }]
puts [format "trunk  latest %.1f ps, spread %.1f ps" $trunk_max $trunk_spread]

# every sink of clk with the port's driving cell and the late derate
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set kinds {flop sram slice_flop slice_sram latch}
foreach kind $kinds {
  set times($kind) {}
}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
  set name [get_full_name $pin]
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if { [string match ICG* $master] } {
    continue
  }
  if { [string match DLL* $master] || [string match DHL* $master] } {
    set kind latch
  } elseif { [string match fake* $master] } {
    set kind sram
  } else {
    set kind flop
  }
  if { [string match u_slice* $name] && $kind ne "latch" } {
    set kind slice_$kind
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival > 1e6 } {
    puts "FAIL no clock arrival at $name"
    exit 1
  }
  lappend times($kind) [list $arrival $name]
}

# lockup latches are shown, and left out of the figures
set all {}
foreach kind $kinds {
  if { [llength $times($kind)] == 0 } {
    puts "FAIL no $kind clock pins"
    exit 1
  }
  set sorted [lsort -real -index 0 $times($kind)]
  set values [lmap entry $sorted { lindex $entry 0 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%-10s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps  (earliest %s, latest %s)" $kind \
    [llength $values] [lindex $values 0] $mean [lindex $values end] [lindex $sorted 0 1] [lindex $sorted end 1]]
  if { $kind ne "latch" } {
    lappend all {*}$values
  }
}
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr { $insertion - [lindex $all 0] }]
puts [format "corner %s: insertion %.1f ps, skew %.1f ps over %d sinks, trunk %.1f ps matched within %.1f ps" \
  $corner $insertion $skew [llength $all] $trunk_max $trunk_spread]

set failed 0
foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit \
    trunk $trunk_max $trunk_limit "trunk spread" $trunk_spread $match_limit] {
  if { $value > $limit } {
    puts [format "FAIL %s %.1f ps against %s" $figure $value $limit]
    set failed 1
  }
}
if { $failed } {
  exit 1
}
puts "PASS"
