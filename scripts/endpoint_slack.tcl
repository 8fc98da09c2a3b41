# Setup slack of every register endpoint of a routed level at the slow corner,
# with the percentiles that size the spare cells' reach
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set slacks {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
  lappend slacks [expr { [$path slack] * 1e12 }]
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
if { $count == 0 } {
  error "endpoint_slack: no endpoint"
}
puts [format "endpoint_slack: %d endpoints, worst %.1f ps" $count [lindex $slacks 0]]
foreach percent {1 5 10 25 50} {
  puts [format "endpoint_slack: %2d%% at or below %.1f ps" $percent [lindex $slacks [expr { $count * $percent / 100 }]]]
}
