# Metal-only ECO on the routed top: the change is wired from spare cells, and
# no cell is added, removed, resized or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir [file dirname [file normalize [info script]]]
set project [file normalize $eco_dir/../..]
source $eco_dir/dump.tcl

proc report_slack { title } {
  puts [format "ECO: %s, setup %.1f ps, hold %.1f ps" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Extracted wires reach the timer only through a SPEF file, read at each corner.
proc extract_wires { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# plan of the change on the level's spare cells
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
eco_dump $results/7_eco_start_netlist.txt
exec python3 $project/scripts/eco_spares.py --database $results/7_eco_start_netlist.txt \
  --synthesis $results/1_synth_netlist.txt --plan $project/flow/cdec_top/spare_plan.tcl \
  --tcl $results/7_eco_edit.tcl --report $reports/7_eco_spares.json --used $reports/7_eco_spares_used.tsv \
  --ignore scan_out* --ignore u_slice*/scan_in* --liberty {*}$::env(LIB_FILES) >@ stdout 2>@ stderr

# Global routing follows the edits from here, and routes again only the nets
# that they touch. Its guides go no higher than M5, where the TAP's decode
# nets that it reuses already run, so that no mask above M5 changes. A top
# layer on the detailed router instead marked 24,000 shapes of untouched nets.
set eco_top_layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$eco_top_layer
global_route -start_incremental

# netlist edits
set touched_nets {}
proc eco_find { kind name } {
  set object [$::block find$kind $name]
  if { $object eq "NULL" } {
    utl::error FLW 910 "ECO: no [string tolower $kind] $name"
  }
  return $object
}
proc eco_make_net { name } {
  odb::dbNet_create $::block $name
}

# A spare's inputs leave the group's tie net, which keeps its other cells.
proc eco_free_spare { name } {
  set inst [eco_find Inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" } {
      lappend ::touched_nets [$net getName]
      set keep [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $keep
    }
  }
}
proc eco_disconnect { inst pin } {
  set iterm [[eco_find Inst $inst] findITerm $pin]
  lappend ::touched_nets [[$iterm getNet] getName]
  $iterm disconnect
}
proc eco_connect { inst pin net } {
  [[eco_find Inst $inst] findITerm $pin] connect [eco_find Net $net]
  lappend ::touched_nets $net
}
proc eco_connect_output { inst net } {
  set object [eco_find Inst $inst]
  $object setDoNotTouch 0
  foreach iterm [$object getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect [eco_find Net $net]
    }
  }
  lappend ::touched_nets $net
}
source $results/7_eco_edit.tcl
global_connect

# The touched nets lose their wires and are routed again from new guides.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [eco_find Net $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched_nets] nets to route again: [join $touched_nets {, }]"
global_route -end_incremental

proc route_detail { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
route_detail
puts "ECO: [detailed_route_num_drvs] router markers after the first pass"

# Markers that stay at fixed shapes go only when their nets are routed afresh.
proc marker_nets { report } {
  set names {}
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:} $line] } {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}
set again_all {}
for { set round 1 } { $round <= 3 && [detailed_route_num_drvs] > 0 } { incr round } {
  set again {}
  foreach name [marker_nets $::env(REPORTS_DIR)/7_eco_drc.rpt] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend again $name
    }
  }
  if { [llength $again] == 0 } {
    break
  }
  lappend again_all {*}$again
  route_detail
  puts "ECO: round $round routed [join $again {, }] afresh, [detailed_route_num_drvs] router markers"
}
puts "ECO: [detailed_route_num_drvs] router markers"
set rerouted [lsort -unique [concat $touched_nets $again_all]]

# slack on extracted wires at both corners
extract_wires $results/7_eco.spef
report_slack "after the change"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# paths through the spares that the change uses
set used_outputs {}
set table [open $reports/7_eco_spares_used.tsv]
gets $table
while { [gets $table line] >= 0 } {
  lappend used_outputs [get_pins -of_objects [get_cells [lindex [split $line \t] 0]] -filter "direction == output"]
}
close $table
foreach pin $used_outputs {
  report_checks -path_delay max -through $pin -format full_clock_expanded
  report_checks -path_delay min -through $pin -format full_clock_expanded
}

# record of the change
set out [open $reports/7_eco_changes.txt w]
foreach name $rerouted {
  puts $out "rerouted\t$name"
}
close $out

# results under the ECO's own names
write_db $results/7_eco.odb
write_sdc -no_timestamp $results/7_eco.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog $results/7_eco.v -remove_cells [find_physical_only_masters]
