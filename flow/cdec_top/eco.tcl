# Top ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted wires reach the timer only through a SPEF file, read at each corner.
proc extract_wires { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
  }
}

proc route_detail { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

proc report_slack { title } {
  puts [format "ECO: %s, setup %.1f ps, hold %.1f ps" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Markers from the router's last iteration stop extraction. A second pass goes
# on from the wires and leaves a clean route as it is.
route_detail
puts "ECO: [detailed_route_num_drvs] router markers after the first pass"

# Markers that stay at fixed shapes, such as a pin beside a register file's
# supply bar, go only when their nets are routed afresh, so those nets lose
# their wires and the router takes them again from their guides.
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
  set rerouted {}
  foreach name [marker_nets $::env(REPORTS_DIR)/6_eco_drc.rpt] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $name
    }
  }
  if { [llength $rerouted] == 0 } {
    break
  }
  route_detail
  puts "ECO: round $round routed [join $rerouted {, }] afresh, [detailed_route_num_drvs] router markers"
}

# slack on extracted wires at both corners
extract_wires
report_slack "before repair"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# Buffers on the wire from each chain's last lockup latch to its scan_out port,
# driver first. The flow times these wires for hold alone, where they have
# 0.9 ns of slack, and its repair left chains of up to 25 small buffers on
# them. In shift the latch opens at the falling edge and the port must be
# valid 4 ns before the next rising one, so such a chain missed by 125 ps at
# sign-off. The ECO takes the buffers off, and repair_design buffers the wires
# again for slew and crosstalk.
proc scan_out_buffers { block } {
  set buffers {}
  foreach port [$block getBTerms] {
    if { ![string match scan_out* [$port getName]] } {
      continue
    }
    set net [$port getNet]
    while { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  return $buffers
}

proc scan_out_nets { block } {
  set nets {}
  foreach port [$block getBTerms] {
    if { ![string match scan_out* [$port getName]] } {
      continue
    }
    lappend nets [$port getNet]
  }
  foreach buffer [scan_out_buffers $block] {
    lappend nets [[$buffer findITerm A] getNet]
  }
  return $nets
}

# repair_design runs on extracted wires even when timing is met, because the
# hold and timing repair of global route leaves a few nets into and over the
# slices with edges slow enough for crosstalk. Timing repair runs only where
# slack fails: with met timing it still added hold buffers, and a chain of
# them made scan_out[15] miss its shift budget at sign-off. Unchanged cells
# keep their wires, and the nets of new, moved or resized cells are routed
# again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set chain_buffers [scan_out_buffers $block]
puts "ECO: [llength $chain_buffers] buffers taken off the scan_out wires"
if { [llength $chain_buffers] > 0 } {
  remove_buffers {*}[lmap buffer $chain_buffers { $buffer getName }]
}
repair_design
if { [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 } {
  repair_timing -setup_margin 0 -hold_margin 0
}
detailed_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $changed cells new, moved or resized"
foreach net [scan_out_nets $block] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
route_detail
filler_placement $::env(FILL_CELLS)
global_connect

extract_wires
report_slack "after repair"

puts "ECO: [detailed_route_num_drvs] router markers"

# The final report reads the database of the density fill step, which ASAP7
# leaves empty, so the ECO's result takes that name.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
