# Scan chain stitching by placement, from the level's scan_heads (input ports),
# scan_tails ({port NAME} or {pin INSTANCE PIN}) and scan_columns
#
# A lockup latch goes wherever a chain moves to another clock net, and in front
# of every tail, because a tail leads into or out of a partition.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# the chains follow the first global placement
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { ![$inst isPlaced] } {
      utl::error FLW 902 "scan stitch: [$inst getName] is not placed"
    }
    lappend scan_flops $inst
  }
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_split { items parts } {
  set count [llength $items]
  set groups {}
  for { set i 0 } { $i < $parts } { incr i } {
    set first [expr { $i * $count / $parts }]
    set last [expr { ($i + 1) * $count / $parts - 1 }]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc scan_net { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The latch is transparent while its clock is low, so it passes the bit that
# the last flop launched only after the falling edge. Its path to the next flop
# then has half a period at speed, so a latch inside a chain is placed at the
# next flop.
proc scan_lockup { block master name data_net clock_net near } {
  set latch [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  return $out_net
}

# Order: columns by x, bands by y, then serpentine strips inside each band.
# Flops of one clock net stay together, in serpentine order, and the nets
# follow each other by the place of their middle flop, so a band needs a
# lockup latch only where its clock net changes.
set chain_count [llength $scan_heads]
set bands [expr { $chain_count / $scan_columns }]
set strip_height [expr { 5.4 * $dbu }]
set by_x [lsort -integer -index 1 [lmap inst $scan_flops { list $inst {*}[scan_center $inst] }]]

set chains {}
foreach column [scan_split $by_x $scan_columns] {
  foreach band [scan_split [lsort -integer -index 2 $column] $bands] {
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set strips [expr { max(2, 2 * round(($high - $low) / (2.0 * $strip_height))) }]
    set pitch [expr { max(1.0, ($high - $low + 1) / double($strips)) }]
    set groups [dict create]
    foreach entry $band {
      lassign $entry inst x y
      set strip [expr { min($strips - 1, int(($y - $low) / $pitch)) }]
      set along [expr { $strip % 2 ? -$x : $x }]
      dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $strip $along]
    }
    set keyed_groups {}
    dict for { clock members } $groups {
      set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
      set middle [lindex $members [expr { [llength $members] / 2 }]]
      lappend keyed_groups [list $members [lindex $middle 1] [lindex $middle 2]]
    }
    set chain {}
    foreach group [lsort -integer -index 1 [lsort -integer -index 2 $keyed_groups]] {
      lappend chain {*}[lmap entry [lindex $group 0] { lindex $entry 0 }]
    }
    lappend chains $chain
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tkind\tclock"
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set head [$block findBTerm [lindex $scan_heads $chain]]
  set data_net [$head getNet]
  if { $data_net eq "NULL" } {
    set data_net [odb::dbNet_create $block scan_head_$chain]
    $head connect $data_net
  }
  set clock_net ""
  set last ""
  set position 0
  foreach flop [lindex $chains $chain] {
    set flop_clock [[$flop findITerm CLK] getNet]
    if { $clock_net ne "" && $flop_clock ne $clock_net } {
      set name scan_lockup_${chain}_$latches
      set data_net [scan_lockup $block $lockup_master $name $data_net $clock_net $flop]
      puts $report "$chain\t$position\t$name\tlockup\t[$clock_net getName]"
      incr latches
    }
    [$flop findITerm SI] connect $data_net
    puts $report "$chain\t$position\t[$flop getName]\tflop\t[$flop_clock getName]"
    incr position
    set data_net [scan_net $block [$flop findITerm QN] scan_qn_${chain}_$position]
    set clock_net $flop_clock
    set last $flop
  }

  set name scan_lockup_${chain}_$latches
  set end_net [scan_lockup $block $lockup_master $name $data_net $clock_net $last]
  puts $report "$chain\t$position\t$name\tlockup\t[$clock_net getName]"
  incr latches

  set tail [lindex $scan_tails $chain]
  if { [lindex $tail 0] eq "port" } {
    # the RTL ties the chain output low: the tie cell goes
    set port_net [[$block findBTerm [lindex $tail 1]] getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    foreach iterm [$end_net getITerms] {
      $iterm connect $port_net
    }
    odb::dbNet_destroy $end_net
  } else {
    set pin [[$block findInst [lindex $tail 1]] findITerm [lindex $tail 2]]
    $pin disconnect
    $pin connect $end_net
  }
}
close $report

# the latches join the supply nets by the grid's connection rules
global_connect

set lengths [lmap chain $chains { llength $chain }]
puts "scan stitch: [llength $scan_flops] flops in $chain_count chains of [join $lengths {, }], $latches lockup latches"
