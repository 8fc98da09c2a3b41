# Holds a routed level's spare-cell groups to its plan and to its placed DEF.
# Run in openroad with SPARE_PLAN, SPARE_VARS, SPARE_DEF (routed),
# SPARE_PLACED_DEF and SPARE_TABLE.

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {SPARE_PLAN SPARE_VARS SPARE_DEF SPARE_PLACED_DEF SPARE_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {SPARE_PLAN SPARE_VARS SPARE_DEF SPARE_PLACED_DEF} {
  if { ![file readable $::env($name)] || [file size $::env($name)] == 0 } {
    puts "FAIL $name: $::env($name) is missing or empty"
    exit 1
  }
}

# plan
foreach name {spare_group spare_ties spare_regions spare_reach} {
  unset -nocomplain $name
}
source $::env(SPARE_PLAN)
foreach name {spare_group spare_ties spare_regions spare_reach} {
  if { ![info exists $name] || [llength [set $name]] == 0 } {
    puts "FAIL the plan $::env(SPARE_PLAN) gives no $name"
    exit 1
  }
}
if { [llength $spare_group] % 3 != 0 || [llength $spare_ties] != 2 || ![string is double -strict $spare_reach] } {
  puts "FAIL the plan $::env(SPARE_PLAN) cannot be read"
  exit 1
}
set planned_groups 0
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1 columns rows
  incr planned_groups [expr { $columns * $rows }]
}
if { $planned_groups == 0 } {
  puts "FAIL the plan $::env(SPARE_PLAN) places no group"
  exit 1
}

# cells of a group: name suffix, master and kind
set plan_cells [dict create]
set kind_master [dict create]
set kind_count [dict create]
foreach { kind master count } $spare_group {
  dict set kind_master $kind $master
  dict set kind_count $kind $count
  for { set index 0 } { $index < $count } { incr index } {
    dict set plan_cells ${kind}_$index [list $master $kind]
  }
}
dict set plan_cells tielo [list [lindex $spare_ties 0] tielo]
dict set plan_cells tiehi [list [lindex $spare_ties 1] tiehi]
dict set kind_master tielo [lindex $spare_ties 0]
dict set kind_master tiehi [lindex $spare_ties 1]
dict set kind_count tielo 1
dict set kind_count tiehi 1

# libraries and the routed level
source $::env(SPARE_VARS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_pattern {^TIE(HI|LO)x[0-9]+_ASAP7_75t_(R|L|SL)$}
array set def_orient {R0 N R180 S R90 W R270 E MY FN MX FS MYR90 FW MXR90 FE}

# The DEF reader keeps + FIXED as FIRM, so statuses are compared as DEF writes them.
array set def_status {FIRM FIXED LOCKED FIXED FIXED FIXED COVER COVER PLACED PLACED SUGGESTED PLACED UNPLACED UNPLACED NONE UNPLACED}

# spare instances by group
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare* $name] } {
    continue
  }
  if { ![regexp {^spare_g([0-9][0-9])_(.+)$} $name -> number suffix]
       || [scan $number %d] >= $planned_groups || ![dict exists $plan_cells $suffix] } {
    fail "$name is outside the plan's scheme"
    continue
  }
  dict set spares $name $inst
}

# count and mix
set present [dict create]
set groups_found 0
for { set group 0 } { $group < $planned_groups } { incr group } {
  set prefix [format spare_g%02d $group]
  set found 0
  dict for { suffix cell } $plan_cells {
    lassign $cell master kind
    set name ${prefix}_$suffix
    if { ![dict exists $spares $name] } {
      fail "$name is missing"
      continue
    }
    incr found
    set inst [dict get $spares $name]
    if { [[$inst getMaster] getName] ne $master } {
      fail "$name is [[$inst getMaster] getName], the plan's master is $master"
      continue
    }
    if { $def_status([$inst getPlacementStatus]) ne "FIXED" } {
      fail "$name is $def_status([$inst getPlacementStatus]), not FIXED"
    }
    dict lappend present $kind $name
  }
  if { $found > 0 } {
    incr groups_found
  }
}
puts "groups: $groups_found of $planned_groups planned"
if { $groups_found != $planned_groups } {
  fail "$groups_found groups found, the plan has $planned_groups"
}
dict for { kind master } $kind_master {
  set expected [expr { [dict get $kind_count $kind] * $planned_groups }]
  set count [expr { [dict exists $present $kind] ? [llength [dict get $present $kind]] : 0 }]
  puts [format "cells %-6s %-22s %4d of %d" $kind $master $count $expected]
}

# ties and open outputs
# A spare register has its clock and data on the tie net too, so this check
# also shows that none is on a scan chain.
set tied 0
set inputs 0
set open 0
set outputs 0
set used [dict create]
proc other_pins { net } {
  return [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
}
dict for { name inst } $spares {
  regexp {^(spare_g[0-9][0-9])_(.+)$} $name -> prefix suffix
  if { $suffix eq "tielo" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
      if { $net eq "NULL" } {
        fail "input $pin of $name is not tied (no net)"
        dict set used $prefix 1
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if { [[$other getMTerm] getIoType] ne "INPUT" } {
          lappend drivers $other
        }
      }
      set driver_master ""
      if { [llength $drivers] == 1 } {
        set driver_master [[[lindex $drivers 0] getInst] getMaster]
      }
      if { [llength [$net getBTerms]] == 0 && $driver_master ne ""
           && [regexp $tie_pattern [$driver_master getName]] } {
        incr tied
      } else {
        fail "input $pin of $name is on net [$net getName], driven by [llength $drivers] cell pins and [llength [$net getBTerms]] ports, not by one tie cell"
        dict set used $prefix 1
      }
    } else {
      incr outputs
      if { $net eq "NULL" || [other_pins $net] == 0 } {
        incr open
      } else {
        fail "output $pin of $name is on net [$net getName] with [other_pins $net] other pins"
        dict set used $prefix 1
      }
    }
  }
}
puts "tied inputs: $tied of $inputs"
puts "unconnected outputs: $open of $outputs"
set spare_registers [expr { [dict exists $present dff] ? [llength [dict get $present dff]] : 0 }]
puts "spare registers: $spare_registers, every pin on a tie net (counted in the tied inputs), so none is on a scan chain"

# full groups and their centres
set full {}
set table {}
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}
for { set group 0 } { $group < $planned_groups } { incr group } {
  set prefix [format spare_g%02d $group]
  set cells {}
  set complete 1
  dict for { suffix cell } $plan_cells {
    set name ${prefix}_$suffix
    if { [dict exists $spares $name] && [[[dict get $spares $name] getMaster] getName] eq [lindex $cell 0] } {
      lappend cells [dict get $spares $name]
    } else {
      set complete 0
    }
  }
  if { [llength $cells] == 0 } {
    continue
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set order {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    lappend order [list [$box xMin] [string range [$inst getName] [string length ${prefix}_] end]]
  }
  set center_x [expr { ($x0 + $x1) / 2.0 }]
  set center_y [expr { ($y0 + $y1) / 2.0 }]
  set orient [expr { [dict exists $rows_by_y $y0] ? $def_orient([dict get $rows_by_y $y0]) : "none" }]
  set names {}
  foreach entry [lsort -integer -index 0 $order] {
    lappend names [lindex $entry 1]
  }
  lappend table [list $prefix [expr { $center_x / $dbu }] [expr { $center_y / $dbu }] $orient [join $names " "]]
  if { $complete && ![dict exists $used $prefix] } {
    lappend full [list $prefix $center_x $center_y]
  }
}
puts "full groups: [llength $full] of $planned_groups"

set channel [open $::env(SPARE_TABLE) w]
puts $channel "group\tx_um\ty_um\trow\tcells"
foreach row $table {
  lassign $row prefix x y orient names
  puts $channel [format "%s\t%.3f\t%.3f\t%s\t%s" $prefix $x $y $orient $names]
}
close $channel

# Registers of the level's own logic are the timer's registers (flops and
# latches) less macros, hardened blocks and spares. Clock gates are not
# registers: the timer leaves them out, and they are counted apart.
set registers {}
set latches 0
set left_out 0
set register_masters [dict create]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  dict set register_masters [$master getName] 1
  if { [$master isBlock] || [string match spare* [$inst getName]] } {
    incr left_out
    continue
  }
  lappend registers $inst
}
foreach cell [all_registers -cells -level_sensitive] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isBlock] && ![string match spare* [$inst getName]] } {
    incr latches
  }
}
set gate_masters [dict create]
foreach master_name [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [dict exists $register_masters $master_name] } {
    continue
  }
  foreach pin [get_lib_pins -quiet */$master_name/*] {
    if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } {
      dict set gate_masters $master_name 1
    }
  }
}
set clock_gates 0
foreach inst [$block getInsts] {
  if { [dict exists $gate_masters [[$inst getMaster] getName]] } {
    incr clock_gates
  }
}
puts "registers: [llength $registers] ($latches latches), left out: $left_out macros, blocks and spare registers, $clock_gates clock gates"
if { [llength $registers] == 0 } {
  fail "no registers found"
}

# distance to the nearest full group
if { [llength $full] == 0 } {
  fail "no full group"
} elseif { [llength $registers] > 0 } {
  set worst -1
  set farther 0
  set reach [expr { $spare_reach * $dbu }]
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set nearest inf
    foreach group $full {
      lassign $group prefix center_x center_y
      set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_group $prefix
      }
    }
    if { $nearest > $reach } {
      incr farther
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_register [$inst getName]
      set worst_group $nearest_group
    }
  }
  puts [format "worst distance: %.2f um from %s to %s, reach %.1f um, %d registers farther" \
    [expr { $worst / $dbu }] $worst_register $worst_group $spare_reach $farther]
  if { $farther > 0 } {
    fail "$farther registers are farther than $spare_reach um from a full group"
  }
}

# Spares of the placed DEF, read as text, since the database holds one design.
set channel [open $::env(SPARE_PLACED_DEF)]
set text [read $channel]
close $channel
set placed_dbu 0
regexp {UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $text -> placed_dbu
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if { $placed_dbu == 0 || $start < 0 || $end < $start } {
  fail "no COMPONENTS in the placed DEF $::env(SPARE_PLACED_DEF)"
  set start 0
  set end -1
}
set placed [dict create]
foreach statement [split [string range $text $start $end] ";"] {
  if { [regexp {^\s*-\s+(spare\S*)\s+(\S+)(.*)$} $statement -> name master rest] } {
    set status UNPLACED
    set x 0
    set y 0
    set orient N
    regexp {\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $rest -> status x y orient
    dict set placed $name [list $master [expr { $x * $dbu / $placed_dbu }] [expr { $y * $dbu / $placed_dbu }] $orient $status]
  }
}
unset text

# none moved, resized or removed after placement
set unchanged 0
dict for { name entry } $placed {
  lassign $entry master x y orient status
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "$name of the placed DEF is removed"
    continue
  }
  set now_master [[$inst getMaster] getName]
  lassign [$inst getLocation] now_x now_y
  set now_orient $def_orient([$inst getOrient])
  set now_status $def_status([$inst getPlacementStatus])
  set changes {}
  if { $now_master ne $master } {
    lappend changes "resized from $master to $now_master"
  }
  if { $now_x != $x || $now_y != $y || $now_orient ne $orient } {
    lappend changes [format "moved from (%.3f %.3f) %s to (%.3f %.3f) %s" \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orient \
      [expr { $now_x / double($dbu) }] [expr { $now_y / double($dbu) }] $now_orient]
  }
  if { $status ne "FIXED" || $now_status ne "FIXED" } {
    lappend changes "$status when placed, $now_status when routed"
  }
  if { [llength $changes] > 0 } {
    fail "$name [join $changes {, }]"
  } else {
    incr unchanged
  }
}
foreach inst [$block getInsts] {
  if { [string match spare* [$inst getName]] && ![dict exists $placed [$inst getName]] } {
    fail "[$inst getName] is not in the placed DEF"
  }
}
set expected [expr { [dict size $plan_cells] * $planned_groups }]
puts "unchanged since placement: $unchanged of [dict size $placed] placed spare cells ($expected planned)"
if { [dict size $placed] != $expected } {
  fail "the placed DEF has [dict size $placed] spare cells, the plan $expected"
}

if { $failures > 0 } {
  puts "spare check: FAIL ($failures)"
  exit 1
}
puts "spare check: PASS"
