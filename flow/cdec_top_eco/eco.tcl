# Release 1.1 ECO on release 1.0's final top database
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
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

# plan of the change
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
eco_dump $results/7_eco_start_netlist.txt
exec python3 $project/scripts/eco_cone.py --database $results/7_eco_start_netlist.txt \
  --synthesis $results/1_synth_netlist.txt --tcl $results/7_eco_edit.tcl \
  --report $reports/7_eco_cone.json --ignore scan_out* --ignore u_slice*/scan_in* --liberty {*}$::env(LIB_FILES) >@ stdout 2>@ stderr

# Global routing follows the edits from here, and routes again only the nets
# that they touch.
global_route -start_incremental

# netlist edits
set new_cells {}
set touched_nets {}
set removed_cells {}
proc eco_find { kind name } {
  set object [$::block find$kind $name]
  if { $object eq "NULL" } {
    utl::error FLW 910 "ECO: no [string tolower $kind] $name"
  }
  return $object
}
proc eco_disconnect { inst pin } {
  set iterm [[eco_find Inst $inst] findITerm $pin]
  lappend ::touched_nets [[$iterm getNet] getName]
  $iterm disconnect
}
proc eco_make_inst { name master } {
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 911 "ECO: no master $master"
  }
  odb::dbInst_create $::block $cell $name
  lappend ::new_cells $name
}
proc eco_make_net { name } {
  odb::dbNet_create $::block $name
}
proc eco_connect { inst pin net } {
  [[eco_find Inst $inst] findITerm $pin] connect [eco_find Net $net]
  lappend ::touched_nets $net
}
proc eco_remove_inst { name } {
  set inst [eco_find Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend ::touched_nets [$net getName]
    }
  }
  lappend ::removed_cells [list $name [[$inst getMaster] getName] [$inst getLocation]]
  odb::dbInst_destroy $inst
}
proc eco_remove_net { name } {
  odb::dbNet_destroy [eco_find Net $name]
}
source $results/7_eco_edit.tcl
global_connect
puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed"

# Each new cell starts at the centre of the cells it connects to, new ones
# taken where they already stand.
proc neighbours_centre { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || ![$neighbour isPlaced] } {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set centre [neighbours_centre $inst]
    if { $centre ne {} } {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $new_cells {
  if { ![[$block findInst $name] isPlaced] } {
    utl::error FLW 912 "ECO: $name connects to no placed cell"
  }
}

# Each new cell takes the nearest run of filler cells that is wide enough,
# in place of those fillers, and no other cell moves. The gaps left by the
# removed cells and by fillers wider than needed are filled again.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] - y
  dict set rows $y [$row getOrient]
}
set fillers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    set bbox [$inst getBBox]
    dict lappend fillers [$bbox yMin] [list [$bbox xMin] [$bbox xMax] [$inst getName]]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}

set removed_fillers {}
foreach name $new_cells {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] target_x target_y
  set best {}
  set best_cost 1e18
  foreach y [lsort -integer [dict keys $fillers]] {
    set row_cost [expr { abs($y - $target_y) }]
    if { $row_cost >= $best_cost } {
      continue
    }
    set list [dict get $fillers $y]
    set count [llength $list]
    for { set first 0 } { $first < $count } { incr first } {
      lassign [lindex $list $first] x0 x1
      set cost [expr { $row_cost + abs($x0 - $target_x) }]
      if { $cost >= $best_cost } {
        continue
      }
      set last $first
      set end $x1
      while { $end - $x0 < $width && $last + 1 < $count && [lindex $list [expr { $last + 1 }] 0] == $end } {
        incr last
        set end [lindex $list $last 1]
      }
      if { $end - $x0 >= $width } {
        set best [list $y $first $last $x0]
        set best_cost $cost
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 913 "ECO: no free run of filler cells for $name"
  }
  lassign $best y first last x
  set list [dict get $fillers $y]
  foreach entry [lrange $list $first $last] {
    lappend removed_fillers [lindex $entry 2]
    odb::dbInst_destroy [$block findInst [lindex $entry 2]]
  }
  dict set fillers $y [lreplace $list $first $last]
  $inst setOrient [dict get $rows $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $removed_fillers] filler cells give their sites to the new cells"
check_placement -verbose

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

# The touched nets lose their wires and are routed again from new guides.
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  incr rerouted
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $rerouted nets to route again"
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
  route_detail
  puts "ECO: round $round routed [join $again {, }] afresh, [detailed_route_num_drvs] router markers"
}
puts "ECO: [detailed_route_num_drvs] router markers"

# slack on extracted wires at both corners
extract_wires $results/7_eco.spef
report_slack "after the change"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# record of the change
set out [open $reports/7_eco_changes.txt w]
foreach name $new_cells {
  set inst [$block findInst $name]
  puts $out "added\t$name\t[[$inst getMaster] getName]\t[$inst getLocation]"
}
foreach entry $removed_cells {
  puts $out "removed\t[join $entry \t]"
}
foreach name $removed_fillers {
  puts $out "filler_removed\t$name"
}
foreach name $touched_nets {
  if { [$block findNet $name] ne "NULL" } {
    puts $out "rerouted\t$name"
  }
}
close $out

# results under the ECO's own names
write_db $results/7_eco.odb
write_sdc -no_timestamp $results/7_eco.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog $results/7_eco.v -remove_cells [find_physical_only_masters]
