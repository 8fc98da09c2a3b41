# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run in openroad with CHECK_LEVEL, CHECK_DEF and CHECK_VARS (the flow's vars.tcl,
# and any files that change its settings after it); at the top also with
# CHECK_PARTITION_CHAINS, the slice's scan_chains.tsv. CHECK_ROUTED=1 reads a
# DEF after the clock tree and fill (see below).

set targets {
  cdec_slice {
    shape tall aspect 1.5 utilization {40 53} top_layer M5 supply_layer M5
    pins {in_* north clk north rst_n north mbist_* north out_* south scan_* west test_mode west}
    macros {fakeram7_64x256 {R0 east 6.0} fakeregfile_128x64 {R0 east 6.0}}
    stacked {fakeram7_64x256 fakeregfile_128x64}
    keepout 1.0
    chains 4 heads {scan_in[%d]} tails {scan_out[%d]}
  }
  cdec_top {
    shape wide aspect 2.0 utilization {60 80} top_layer M7 supply_layer M9
    pins {clk north rst_n north l2_* north rop* south tck west tms west tdi west tdo west trst_n west scan_* west}
    macros {cdec_slice {R0 any 0} fakeregfile_128x64 {R0 any 6.0}}
    stacked {}
    keepout 1.0
    chains 16 heads {scan_in[%d]} tails {scan_out[%d]} partition cdec_slice
  }
}

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_VARS} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set target [dict get $targets $level]
set routed [expr { [info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1" }]
foreach file $::env(CHECK_VARS) {
  source $file
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# routing layers of the flow
set top_layer [dict get $target top_layer]
if { $::env(MAX_ROUTING_LAYER) ne $top_layer } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan's top signal layer is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr { [dict get $target shape] eq "tall" ? $height / $width : $width / $height }]
puts [format "core %.2f x %.2f um, aspect %.3f" $width $height $aspect]
if { abs($aspect - [dict get $target aspect]) > 0.03 } {
  fail [format "aspect %.3f against %s" $aspect [dict get $target aspect]]
}

# utilization: cells, taps and macros over the core
# Fill cells come in after routing and are left out, so that a routed DEF is
# held to the same range as the placed one.
set area 0.0
set macros {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $routed && [$master getType] eq "CORE_SPACER" } {
    incr fill
    continue
  }
  set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      fail "supply pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
         && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

set utilization [expr { 100.0 * $area / ($width * $height) }]
puts [format "utilization %.1f%%" $utilization]
if { $routed } {
  puts "fill cells left out: $fill"
}
lassign [dict get $target utilization] low high
if { $utilization < $low || $utilization > $high } {
  fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
}

# pins by edge, on routed layers
proc edge_of { box die } {
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}
set pin_table [dict get $target pins]
set supply_layer [dict get $target supply_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    fail "pin $name has no shape"
    continue
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne $supply_layer } {
          fail "supply pin $name on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if { [$layer getRoutingLevel] > $top_level } {
    fail "pin $name on [$layer getName], above $top_layer"
  }
  set edge [edge_of $box $die]
  set wanted ""
  foreach { pattern side } $pin_table {
    if { $wanted eq "" && [string match $pattern $name] } {
      set wanted $side
    }
  }
  if { $wanted eq "" } {
    fail "pin $name is not in the port table"
  } elseif { $edge ne $wanted } {
    fail "pin $name on the $edge edge, the table says $wanted"
  }
}

# macros: orientation, east edge, keep-outs and room for hold buffers
set keepout [expr { int([dict get $target keepout] * $dbu) }]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if { ![dict exists $target macros $master] } {
    fail "macro $master is not in the plan"
    continue
  }
  lassign [dict get $target macros $master] orientation side hold_room
  if { [$inst getOrient] ne $orientation } {
    fail "[$inst getName] is [$inst getOrient], the plan has $orientation"
  }
  set box [$inst getBBox]
  if { $side eq "east" && [$box xMax] != [$core xMax] } {
    fail "[$inst getName] is not flush with the core's east edge"
  }
  set ring_x0 [expr { [$box xMin] - $keepout }]
  set ring_y0 [expr { [$box yMin] - $keepout }]
  set ring_x1 [expr { [$box xMax] + $keepout }]
  set ring_y1 [expr { [$box yMax] + $keepout }]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $ring_x1 && [$cell_box xMax] > $ring_x0
         && [$cell_box yMin] < $ring_y1 && [$cell_box yMax] > $ring_y0
         && [[$cell getMaster] getType] ne "CORE_WELLTAP" } {
      fail "[$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
  if { $hold_room > 0 } {
    set found 0
    foreach blockage [$block getBlockages] {
      set area_box [$blockage getBBox]
      if { [$area_box xMax] <= [$box xMin] && [$area_box xMax] >= [$box xMin] - $keepout * 3
           && [um [$area_box getDX]] >= $hold_room && [$blockage getMaxDensity] < 100 } {
        set found 1
      }
    }
    if { !$found } {
      fail "no partial blockage of $hold_room um keeps room for hold buffers west of [$inst getName]"
    }
  }
}
set stacked [dict get $target stacked]
if { [llength $stacked] == 2 } {
  foreach inst $macros {
    set y([[$inst getMaster] getName]) [[$inst getBBox] yMin]
  }
  if { $y([lindex $stacked 0]) <= $y([lindex $stacked 1]) } {
    fail "[lindex $stacked 0] is not above [lindex $stacked 1]"
  }
}

# Chains are traced through their nets: from each head, through buffers and
# inverters, to exactly one scan input (SI of a scan flop, D of a lockup latch).
# Synthesis also puts clock inverters (CKINVDC) on data nets.
set through_cells {^(BUF|INV|CKINV|HB)}
proc scan_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend sinks $iterm
    } elseif { [$inst getMaster] in $::partition_masters && [string match scan_in* $pin] } {
      lappend sinks $iterm
    } elseif { [string match DLL* $master] && [string match scan_lockup* [$inst getName]] } {
      lappend sinks $iterm
    } elseif { [regexp $::through_cells $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend sinks {*}[scan_sinks [$out getNet]]
        }
      }
    }
  }
  return $sinks
}
proc reaches { net name } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $name } { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp $::through_cells [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $name] } {
          return 1
        }
      }
    }
  }
  return 0
}

# After the clock tree, neighbouring flops hang on different leaf nets of one
# clock, so a routed DEF compares the nets that the trees start from: through
# buffers and inverters back to a port, a clock gate or another driver.
proc clock_root { net } {
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [regexp $::through_cells [[$inst getMaster] getName]] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            set next [$input getNet]
          }
        }
      }
    }
    if { $next eq "" } {
      return $net
    }
    set net $next
  }
}

# A chain that enters a partition goes on from the partition's output of the
# same number, with that chain's flops. Coming from a flop and going on to one
# each need a lockup latch, which for the way out is the partition's own at its
# chain end. Entering straight from a port needs none.
set partition_masters {}
set partition_lengths {}
set partition_ends {}
if { [dict exists $target partition] } {
  lappend partition_masters [[ord::get_db] findMaster [dict get $target partition]]
  set table [open $::env(CHECK_PARTITION_CHAINS)]
  gets $table
  while { [gets $table line] >= 0 } {
    lassign [split $line \t] part_chain position name kind
    if { $kind eq "flop" } {
      dict incr partition_lengths $part_chain
    }
    dict set partition_ends $part_chain [expr { $kind eq "lockup" }]
  }
  close $table
}

set scan_flops 0
foreach inst $cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set lengths {}
set seen 0
set roots {}
for { set chain 0 } { $chain < [dict get $target chains] } { incr chain } {
  set head [format [dict get $target heads] $chain]
  set tail [format [dict get $target tails] $chain]
  set net [[$block findBTerm $head] getNet]
  set length 0
  set clock ""
  set partition ""
  set latch_since_flop 0
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] == 0 } {
      break
    }
    if { [llength $sinks] > 1 } {
      fail "chain $chain splits after $length flops"
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if { [$inst getMaster] in $partition_masters } {
      if { $clock ne "" && !$latch_since_flop } {
        fail "chain $chain enters [$inst getName] without a lockup latch"
      }
      regexp {\[(\d+)\]} [[[lindex $sinks 0] getMTerm] getName] -> part_chain
      incr length [dict get $partition_lengths $part_chain]
      set net [[$inst findITerm "scan_out\[$part_chain\]"] getNet]
      set clock ""
      set partition [$inst getName]
      set latch_since_flop [dict get $partition_ends $part_chain]
      continue
    }
    if { [string match DLL* [[$inst getMaster] getName]] } {
      set latch_since_flop 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set flop_clock [[$inst findITerm CLK] getNet]
    if { $routed } {
      set flop_clock [clock_root $flop_clock]
      dict incr roots [$flop_clock getName]
    }
    if { $partition ne "" && !$latch_since_flop } {
      fail "chain $chain leaves $partition without a lockup latch"
    }
    if { $clock ne "" && $flop_clock ne $clock && !$latch_since_flop } {
      fail "chain $chain moves from [$clock getName] to [$flop_clock getName] without a lockup latch"
    }
    set clock $flop_clock
    set partition ""
    set latch_since_flop 0
    incr length
    incr seen
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      fail "chain $chain stops at an open QN of [$inst getName]"
      break
    }
  }
  if { ![reaches $net $tail] } {
    fail "chain $chain does not end on $tail"
  }
  if { !$latch_since_flop } {
    fail "chain $chain leaves through $tail without a lockup latch"
  }
  lappend lengths $length
}
puts "chains: [join $lengths {, }] flops"
if { $routed } {
  puts "clock roots of the chains' flops: [lsort [dict keys $roots]]"
}
if { $seen != $scan_flops } {
  fail "$seen of $scan_flops scan flops are on the chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if { $longest == 0 || ($longest - $shortest) > 0.1 * $longest } {
  fail "chains $shortest to $longest flops, more than 10% apart"
}

if { $failures > 0 } {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
