# Timing, cells and area of the placed level at the slow and fast corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# worst and total negative slack of each corner and check
foreach corner {slow fast} {
  foreach check {max min} {
    set ends [find_timing_paths -scenes $corner -path_delay $check -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e9]
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      set worst [expr { min($worst, $slack) }]
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    puts [format "%s %s: worst slack %.1f ps, total negative %.1f ps, %d failing endpoints" \
      $corner [dict get {max setup min hold} $check] $worst $total $failing]
  }
}

proc report_paths { title ends } {
  puts $title
  foreach path_end $ends {
    set points [get_property $path_end points]
    set cells [lsort -unique [lmap point $points { get_full_name [[get_property $point pin] instance] }]]
    puts [format "%8.1f %3d  %s  ->  %s" [get_property $path_end slack] [expr { [llength $cells] - 2 }] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
report_paths "worst setup paths at the slow corner: slack, logic depth, start, end" \
  [find_timing_paths -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
report_paths "worst register to register paths at the slow corner" \
  [find_timing_paths -scenes slow -path_delay max -from [all_registers -clock_pins] \
     -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

puts "cells by threshold"
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
puts $counts
report_design_area
