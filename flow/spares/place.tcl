# Spare-cell groups of a level, placed after the power grid and fixed before
# global placement. The level's plan (SPARE_PLAN) gives the mix of a group, the
# regions and the grid of groups in each region.
# The flow sources hooks inside a procedure: the procedures below share these.
global dbu rows group_width

source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc um_to_dbu { value } {
  return [expr { round($value * $::dbu) }]
}

# masters of a group, ties in the middle so that the tie net stays short
set group_cells {}
foreach { kind master count } $spare_group {
  for { set index 0 } { $index < $count } { incr index } {
    lappend group_cells [list ${kind}_$index $master]
  }
}
set half [expr { [llength $group_cells] / 2 }]
set group_cells [concat [lrange $group_cells 0 [expr { $half - 1 }]] \
  [list [list tielo [lindex $spare_ties 0]] [list tiehi [lindex $spare_ties 1]]] \
  [lrange $group_cells $half end]]

set group_width 0
foreach cell $group_cells {
  set master [[ord::get_db] findMaster [lindex $cell 1]]
  if { $master eq "NULL" } {
    error "spares: no master [lindex $cell 1]"
  }
  incr group_width [$master getWidth]
}

# Keep-outs: macros with the plan's margin, and every placement blockage,
# which holds the room kept half free for the SRAMs' hold buffers.
set margin [um_to_dbu $spare_keepout]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free intervals of each row: the row less taps and keep-outs. Segments
# shorter than a group, such as the channels between a top's slices, take none.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set taken {}
  if { [dict exists $taps_by_row $y0] } {
    set taken [dict get $taps_by_row $y0]
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if { $ky0 < $y1 && $ky1 > $y0 } {
      lappend taken [list $kx0 $kx1]
    }
  }
  set site [[$row getSite] getWidth]
  set free {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span sx0 sx1
    if { $sx0 > $x } {
      lappend free [list $x $sx0]
    }
    set x [expr { max($x, $sx1) }]
  }
  if { [$box xMax] > $x } {
    lappend free [list $x [$box xMax]]
  }
  lappend rows [list $row $y0 [$box xMin] $site $free]
}

# The nearest free run of a row to a target point, in Manhattan distance.
proc nearest_site { target_x target_y } {
  set best {}
  set best_cost inf
  set row_index 0
  foreach entry $::rows {
    lassign $entry row y0 row_x0 site free
    set height [[$row getSite] getHeight]
    set dy [expr { abs($y0 + $height / 2 - $target_y) }]
    if { $dy < $best_cost } {
      set interval_index 0
      foreach interval $free {
        lassign $interval fx0 fx1
        set lo [expr { $row_x0 + int(ceil(double($fx0 - $row_x0) / $site)) * $site }]
        set hi [expr { $row_x0 + int(floor(double($fx1 - $row_x0 - $::group_width) / $site)) * $site }]
        if { $hi >= $lo } {
          set x [expr { $row_x0 + round(double($target_x - $::group_width / 2 - $row_x0) / $site) * $site }]
          set x [expr { min(max($x, $lo), $hi) }]
          set cost [expr { $dy + abs($x + $::group_width / 2 - $target_x) }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $row_index $interval_index $x]
          }
        }
        incr interval_index
      }
    }
    incr row_index
  }
  return $best
}

# groups on each region's grid, numbered from the south-west
set targets {}
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1 columns rows_of_groups
  for { set j 0 } { $j < $rows_of_groups } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      set tx [expr { $core_x + [um_to_dbu [expr { $x0 + ($x1 - $x0) * ($i + 0.5) / $columns }]] }]
      set ty [expr { $core_y + [um_to_dbu [expr { $y0 + ($y1 - $y0) * ($j + 0.5) / $rows_of_groups }]] }]
      lappend targets [list $ty $tx]
    }
  }
}
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

set group 0
foreach target $targets {
  lassign $target ty tx
  set place [nearest_site $tx $ty]
  if { $place eq {} } {
    error "spares: no free run of [expr { $group_width / double($dbu) }] um for group $group"
  }
  lassign $place row_index interval_index x
  lassign [lindex $rows $row_index] row y0 row_x0 site free
  set prefix [format "spare_g%02d" $group]

  set low [odb::dbNet_create $block ${prefix}_low]
  foreach cell $group_cells {
    lassign $cell kind master_name
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      } elseif { $kind eq "tielo" && [$iterm isOutputSignal] } {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    incr x [$master getWidth]
  }
  $low setDoNotTouch 1

  # the run is taken, with a site to spare on both sides
  lassign [lindex $free $interval_index] fx0 fx1
  set start [expr { $x - $group_width }]
  set pieces {}
  if { $start - $site > $fx0 } {
    lappend pieces [list $fx0 [expr { $start - $site }]]
  }
  if { $x + $site < $fx1 } {
    lappend pieces [list [expr { $x + $site }] $fx1]
  }
  set free [lreplace $free $interval_index $interval_index {*}$pieces]
  lset rows $row_index [list $row $y0 $row_x0 $site $free]
  puts [format "spares: %s at %.3f %.3f, %.1f um from its grid point" $prefix \
    [expr { $start / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { (abs($start + $group_width / 2 - $tx) + abs($y0 - $ty)) / double($dbu) }]]
  incr group
}

global_connect
puts "spares: $group groups of [llength $group_cells] cells"
