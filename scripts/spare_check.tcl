# Holds a routed level's spare-cell groups to its plan and to its placed DEF.
# Run in openroad with SPARE_PLAN, SPARE_VARS, SPARE_DEF (routed),
# SPARE_PLACED_DEF and SPARE_TABLE. After a metal-only ECO, SPARE_USED is the
# ECO's table of the spares that it used.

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

# Spares used by an ECO: spare, group, kind, output net, input pins with their
# nets (PIN=NET), and the register pin that the output feeds
set used_table [dict create]
if { [info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne "" } {
  if { ![file readable $::env(SPARE_USED)] || [file size $::env(SPARE_USED)] == 0 } {
    puts "FAIL SPARE_USED: $::env(SPARE_USED) is missing or empty"
    exit 1
  }
  set channel [open $::env(SPARE_USED)]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if { [lindex $lines 0] ne "spare\tgroup\tkind\toutput_net\tinput_nets\tregister" } {
    puts "FAIL SPARE_USED: $::env(SPARE_USED) has no header spare, group, kind, output_net, input_nets, register"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields name group kind output input_nets register
    set inputs [dict create]
    set readable [expr { [llength $fields] == 6 && $name ne "" && $output ne "" }]
    foreach pair [split $input_nets " "] {
      if { ![regexp {^([^=]+)=(.+)$} $pair -> pin net] || [dict exists $inputs $pin] } {
        set readable 0
        continue
      }
      dict set inputs $pin $net
    }
    if { !$readable || [dict size $inputs] == 0 || [dict exists $used_table $name] } {
      puts "FAIL SPARE_USED: the row '$line' cannot be read"
      exit 1
    }
    dict set used_table $name [dict create group $group kind $kind output $output inputs $inputs register $register]
  }
  if { [dict size $used_table] == 0 } {
    puts "FAIL SPARE_USED: $::env(SPARE_USED) lists no spare"
    exit 1
  }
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
set tie_feeds 0
set used [dict create]
set partial [dict create]
set unlisted ""
if { [dict size $used_table] > 0 } {
  set unlisted {, and SPARE_USED does not list $name}
}
proc other_pins { net } {
  return [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
}

# An input pin that the used table puts on this net
proc listed_input { iterm net } {
  global used_table
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr { [[$iterm getMTerm] getIoType] eq "INPUT" && [dict exists $used_table $name inputs $pin]
                 && [dict get $used_table $name inputs $pin] eq [$net getName] }]
}

# Each used spare must have its pins on exactly the nets of its row, one
# driver on its output net, and the row's register pin among the loads.
dict for { name row } $used_table {
  if { ![dict exists $spares $name] } {
    fail "$name of SPARE_USED is not a spare cell of the level"
    continue
  }
  regexp {^(spare_g[0-9][0-9])_(.+)$} $name -> prefix suffix
  set kind [lindex [dict get $plan_cells $suffix] 1]
  if { [dict get $row group] ne $prefix || [dict get $row kind] ne $kind } {
    fail "$name is a $kind of $prefix, SPARE_USED gives a [dict get $row kind] of [dict get $row group]"
  }
  dict set used $prefix 1
  dict lappend partial $prefix $suffix
  set inst [dict get $spares $name]
  set expected [dict get $row inputs]
  set wired {}
  set output_net NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    set on [expr { $net eq "NULL" ? "no net" : "net [$net getName]" }]
    if { [$mterm getIoType] eq "INPUT" } {
      if { ![dict exists $expected $pin] } {
        fail "input $pin of $name is on $on, SPARE_USED gives no net"
        continue
      }
      set want [dict get $expected $pin]
      dict unset expected $pin
    } else {
      set want [dict get $row output]
      set output_net $net
    }
    if { $net eq "NULL" || [$net getName] ne $want } {
      fail "[string tolower [$mterm getIoType]] $pin of $name is on $on, SPARE_USED gives $want"
      set output_net NULL
      continue
    }
    lappend wired $pin=$want
  }
  foreach pin [dict keys $expected] {
    fail "SPARE_USED gives $name an input $pin that its master does not have"
  }
  if { $output_net eq "NULL" } {
    continue
  }
  set loads {}
  set drivers 0
  foreach other [$output_net getITerms] {
    if { [[$other getMTerm] getIoType] eq "INPUT" } {
      lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
    } else {
      incr drivers
    }
  }
  foreach bterm [$output_net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads [$bterm getName]
    } else {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    fail "net [$output_net getName] of $name has $drivers drivers"
  }
  set register [dict get $row register]
  if { [llength $loads] == 0 } {
    fail "output of $name drives nothing"
  } elseif { $register ne "" && $register ni $loads } {
    fail "$register is not on net [$output_net getName] of $name"
  }
  puts "used spare: $name in $prefix, [join $wired { }], loads [join $loads { }]"
}

# unused spares
dict for { name inst } $spares {
  regexp {^(spare_g[0-9][0-9])_(.+)$} $name -> prefix suffix
  if { $suffix eq "tielo" || [dict exists $used_table $name] } {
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
        fail "input $pin of $name is not tied (no net)[subst $unlisted]"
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
        fail "input $pin of $name is on net [$net getName], driven by [llength $drivers] cell pins and [llength [$net getBTerms]] ports, not by one tie cell[subst $unlisted]"
        dict set used $prefix 1
      }
      continue
    }
    incr outputs
    if { $net eq "NULL" || [other_pins $net] == 0 } {
      incr open
      continue
    }

    # A group's tie cell may feed the inputs that the used table puts on its net.
    set feeds 0
    foreach other [$net getITerms] {
      if { $other ne $iterm && [listed_input $other $net] } {
        incr feeds
      }
    }
    if { [regexp $tie_pattern [[$inst getMaster] getName]] && [llength [$net getBTerms]] == 0
         && $feeds == [other_pins $net] } {
      incr tie_feeds
      puts "tie output: $name drives net [$net getName] to $feeds used spare inputs"
    } else {
      fail "output $pin of $name is on net [$net getName] with [other_pins $net] other pins[subst $unlisted]"
      dict set used $prefix 1
    }
  }
}
if { [dict size $used_table] > 0 } {
  puts "used spares: [dict size $used_table] of [dict size $spares] in [dict size $partial] groups, as SPARE_USED lists"
}
puts "tied inputs: $tied of $inputs"
puts "unconnected outputs: $open of $outputs[expr { $tie_feeds > 0 ? ", $tie_feeds tie outputs feeding used spares" : "" }]"
set spare_registers [expr { [dict exists $present dff] ? [llength [dict get $present dff]] : 0 }]
puts "spare registers: $spare_registers, every pin on a tie net (counted in the tied inputs), so none is on a scan chain"

# Full groups and their centres. A group with a used spare is partial, and
# its row of the group table lists only the cells left free.
set full {}
set present_groups {}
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
  set taken [expr { [dict exists $partial $prefix] ? [dict get $partial $prefix] : {} }]
  foreach entry [lsort -integer -index 0 $order] {
    if { [lindex $entry 1] ni $taken } {
      lappend names [lindex $entry 1]
    }
  }
  lappend table [list $prefix [expr { $center_x / $dbu }] [expr { $center_y / $dbu }] $orient [join $names " "]]
  lappend present_groups [list $prefix $center_x $center_y]
  if { $complete && ![dict exists $used $prefix] } {
    lappend full [list $prefix $center_x $center_y]
  }
}
puts "full groups: [llength $full] of $planned_groups"
dict for { prefix taken } $partial {
  puts "partial group: $prefix, [llength $taken] of [dict size $plan_cells] cells used ([join $taken { }])"
}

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

# Distance from each register to the nearest full group. Once an ECO has
# used a group, registers near it can lie beyond the reach of every full
# group. They are listed, and fail only when no group of the plan, full or
# partial, lies within the reach, since the groups' places still hold.
proc nearest_group { x y groups } {
  set nearest inf
  set nearest_prefix ""
  foreach group $groups {
    lassign $group prefix center_x center_y
    set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
    if { $distance < $nearest } {
      set nearest $distance
      set nearest_prefix $prefix
    }
  }
  return [list $nearest $nearest_prefix]
}
if { [llength $full] == 0 } {
  fail "no full group"
} elseif { [llength $registers] > 0 } {
  set worst -1
  set farther {}
  set beyond 0
  set reach [expr { $spare_reach * $dbu }]
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    lassign [nearest_group $x $y $full] nearest nearest_prefix
    if { $nearest > $reach } {
      lassign [nearest_group $x $y $present_groups] any any_prefix
      lappend farther [list [$inst getName] [expr { $nearest / $dbu }] $nearest_prefix [expr { $any / $dbu }] $any_prefix]
      if { $any > $reach } {
        incr beyond
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_register [$inst getName]
      set worst_group $nearest_prefix
    }
  }
  puts [format "worst distance: %.2f um from %s to %s, reach %.1f um, %d registers farther" \
    [expr { $worst / $dbu }] $worst_register $worst_group $spare_reach [llength $farther]]
  if { [dict size $partial] == 0 } {
    if { [llength $farther] > 0 } {
      fail "[llength $farther] registers are farther than $spare_reach um from a full group"
    }
  } else {
    set units [dict create]
    foreach entry [lsort -real -decreasing -index 1 $farther] {
      lassign $entry name nearest nearest_prefix any any_prefix
      puts [format "farther: %s %.2f um from full %s, %.2f um from %s" $name $nearest $nearest_prefix $any $any_prefix]
      set unit top
      regexp {^([^.]+)\.} $name -> unit
      dict incr units $unit
    }
    set counts {}
    dict for { unit count } $units {
      lappend counts "$unit $count"
    }
    puts "farther registers by unit: [expr { [llength $counts] > 0 ? [join $counts {, }] : "none" }]"
    if { $beyond > 0 } {
      fail "$beyond registers are farther than $spare_reach um from every group, full or partial"
    }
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
