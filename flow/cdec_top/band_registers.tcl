# Top placement hook, ahead of detailed placement: registers back within the
# spare groups' reach
#
# The global placer lets a register that feeds a pin on a slice's side edge
# stand over the slice, and legalization then puts it in the channel beside
# it. No spare group fits in a channel or beside a slice, so such a register
# can lie beyond every group's reach: in the first top of release 2.0 a
# dispatch register beside slice 3's west-edge pins stood 90 um from the
# nearest group, against the plan's 58 um. Each register between the slices'
# south and north edges that lies farther than the plan's reach less a margin
# from the centre of every spare group moves, at the same x, to the nearer of
# the two bands, just past the macro halo; detailed placement legalizes it
# there. Registers nearer a group stay where the placer put them, and buffers
# and gates may still stand in the channels. The groups are fixed before
# placement, so they are found here by name.
source $::env(SPARE_PLAN)
set reach_margin 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south {}
set north {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cdec_slice" } {
    set box [$inst getBBox]
    if { $south eq "" || [$box yMin] < $south } { set south [$box yMin] }
    if { $north eq "" || [$box yMax] > $north } { set north [$box yMax] }
  }
}
if { $south eq "" } {
  error "band_registers: no slice in the top"
}

# centre of each group's cells
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g([0-9]+)_} [$inst getName] -> group] } {
    set box [$inst getBBox]
    if { ![dict exists $groups $group] } {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    }
  }
}
if { [dict size $groups] == 0 } {
  error "band_registers: no spare group in the top"
}
set centres {}
dict for { group box } $groups {
  lassign $box x0 y0 x1 y1
  lappend centres [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}
proc band_nearest { centres x y } {
  set nearest {}
  foreach centre $centres {
    set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}

set limit [expr { ($spare_reach - $reach_margin) * $dbu }]
set halo [expr { round(2.16 * $dbu) }]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { $y <= $south || $y >= $north } {
    continue
  }
  set before [band_nearest $centres $x $y]
  if { $before <= $limit } {
    continue
  }
  set old_y [$box yMin]
  if { $north - $y <= $y - $south } {
    set new_y [expr { $north + $halo }]
  } else {
    set new_y [expr { $south - $halo - [$box getDY] }]
  }
  $inst setLocation [$box xMin] $new_y
  set after [band_nearest $centres $x [expr { $new_y + [$box getDY] / 2.0 }]]
  puts [format "band_registers: %s from y %.2f to %.2f um, %.1f um from a group before and %.1f after" \
    [$inst getName] [expr { $old_y / double($dbu) }] [expr { $new_y / double($dbu) }] \
    [expr { $before / $dbu }] [expr { $after / $dbu }]]
  incr moved
}
puts [format "band_registers: %d registers moved, beyond %.1f um of every group" $moved [expr { $limit / $dbu }]]
