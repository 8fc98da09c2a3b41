# Flat timing of a level with its partitions, one corner and one mode a session

foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_PARTITIONS FLAT_CLOCK_LIMITS FLAT_REPORT} {
  if { ![info exists ::env($name)] } {
    puts "flat: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set failures 0
proc fail {message} {
  puts "flat: FAIL $message"
  incr ::failures
}

# Libraries of the corner
# The SRAM views are typical only, and the mode's constraints derate them.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
lappend libraries $kit/fakeregfile_128x64.lib $kit/fakeram7_64x256.lib
foreach library $libraries {
  read_liberty $library
}

# Netlists
foreach netlist $::env(FLAT_NETLISTS) {
  if { ![file exists $netlist] } {
    puts "flat: FAIL no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# A cell that no library holds would be linked as an empty box and time nothing.
set leaves 0
set empty {}
foreach instance [get_cells -hierarchical *] {
  if { [get_property $instance is_hierarchical] } {
    continue
  }
  incr leaves
  if { [get_property $instance liberty_cell] eq "" } {
    lappend empty [get_full_name $instance]
  }
}
puts "flat: cells $leaves"
if { [llength $empty] } {
  fail "[llength $empty] cells have no timing view, first [lindex $empty 0]"
}

# Parasitics, a level's own and each partition copy's
foreach {path spef} $::env(FLAT_SPEF) {
  if { ![file exists $spef] } {
    puts "flat: FAIL no parasitics $spef"
    exit 1
  }
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
# An output with no load has no net in the parasitics, and a tie cell's output
# is a constant that times nothing, so both are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count listed partial] } {
  puts $text
  puts "flat: FAIL parasitic annotation report not understood"
  exit 1
}
set names [lsearch -all -inline -not [split $listed \n] {}]
if { [llength $names] != $count } {
  puts "flat: FAIL parasitic annotation report lists [llength $names] of $count drivers"
  exit 1
}
set unannotated {}
foreach name $names {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} [string trim $name]]]
  if { [llength $pin] != 1 } {
    puts "flat: FAIL unannotated driver '$name' not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [llength $loads] + [llength $ports] > 0 && ![string match TIE* $master] } {
    lappend unannotated [get_full_name $pin]
  }
}
foreach pin [lrange $unannotated 0 19] {
  puts "  no parasitics at $pin"
}
puts "flat: drivers without parasitics [llength $unannotated] ($count listed, tie cells and outputs without load apart), in part $partial"
if { [llength $unannotated] > 0 || $partial > 0 } {
  fail "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0], and $partial in part"
}

# Mode constraints, read as sign-off reads them on a routed level
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow FF fast TT typical} $corner]
set ::SIGNOFF_MODE $mode
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
  set ::env($name) [set ::$name]
}
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Worst paths
set out [open $report w]
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  puts [format "flat: %s %s %s worst %.1f ps" $check $mode $corner $slack]
  puts [format "flat: %s %s %s tns %.1f ps, %d failing endpoints" $check $mode $corner \
    [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1
  }
  puts $out $text
  if { $slack < 0 } {
    fail [format "%s slack %.1f ps in %s at %s" $check $slack $mode $corner]
  }
}

# Boundary paths between the level's own registers and its partitions' registers
set partitions $::env(FLAT_PARTITIONS)
if { $partitions ne "" } {
  set inner {}
  set outer {}
  foreach register [all_registers -cells] {
    if { [string match $partitions/* [get_full_name $register]] } {
      lappend inner $register
    } else {
      lappend outer $register
    }
  }
  puts "flat: registers [llength $outer] of the level, [llength $inner] in partitions"
  foreach {label from to} [list into $outer $inner out_of $inner $outer] {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
      if { [llength $ends] == 0 } {
        fail "no boundary path $label the partitions for $check"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts [format "flat: boundary %s %s worst %.1f ps from %s to %s" $label $check $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      with_output_to_variable text {
        report_checks -from $from -to $to -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
      }
      puts $out $text
      if { $slack < 0 } {
        fail [format "boundary %s %s slack %.1f ps" $label $check $slack]
      }
    }
  }
}
close $out

# Failing endpoints, one line each with the make-up of its worst path
proc endpoint_place {pin} {
  if { [get_property $pin is_port] } {
    return [list port {} 0]
  }
  set cell [get_cells -of_objects $pin]
  set names [split [get_full_name $cell] /]
  set scope $::env(FLAT_TOP)
  set partition {}
  if { [llength $names] > 1 && $::partitions ne "" && [string match $::partitions [lindex $names 0]] } {
    set partition [lindex $names 0]
    set scope $partition
    set names [lrange $names 1 end]
  }
  set dot [string first . [lindex $names 0]]
  if { [llength $names] > 1 } {
    set unit [lindex $names 0]
  } elseif { $dot > 0 } {
    set unit [string range [lindex $names 0] 0 [expr { $dot - 1 }]]
  } else {
    set unit {}
  }
  if { $unit eq "" } {
    set unit $scope
  } elseif { $partition ne "" } {
    set unit $partition/$unit
  }
  return [list $unit $partition [string match fake* [get_property $cell ref_name]]]
}
proc either {start end} {
  return [lindex {no end start both} [expr { 2 * $start + $end }]]
}

# get_property fails on the points of every path end after the first 1024,
# so points are read by their own methods, which give seconds.
if { [info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne "" } {
  set path_limit 1000000
  set time_unit [sta::time_sta_ui 1.0]
  set lines {}
  foreach {side check} {max setup min hold} {
    set expected($check) [sta::endpoint_violation_count $side]
    set written($check) 0
    set ends [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    if { [llength $ends] >= $path_limit } {
      fail "more than $path_limit paths at or below 0 ps for $check"
    }
    foreach end $ends {
      set slack [get_property $end slack]
      if { $slack >= 0 } {
        continue
      }
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set finish_name [get_full_name $finish]
      if { [info exists seen($check,$finish_name)] } {
        continue
      }
      set seen($check,$finish_name) 1
      lassign [endpoint_place $start] start_unit start_partition start_sram
      lassign [endpoint_place $finish] end_unit end_partition end_sram
      set crossing [expr { $start_partition ne $end_partition ? "yes" : "no" }]
      set points [get_property $end points]
      set first [lindex $points 0]
      set first_pin [$first pin]
      set first_arrival [expr { [$first arrival] * $time_unit }]

      # Launch latency at the start cell's clock pin, which the path's pin list
      # (from the endpoint back to the clock source) holds after the first data
      # point. Paths timed by set_max_delay here ignore clock latency, so they
      # have none. A port's input delay holds the latency of the pin it is
      # referred to, so a path from a port has no launch latency of its own.
      set launch 0.0
      set clock_to_output 0.0
      set cells {}
      if { ![get_property $first_pin is_port] && [get_property $first_pin direction] eq "output" } {
        set start_cell [get_cells -of_objects $first_pin]
        lappend cells $start_cell
        set all_pins [[$end path] pins]
        set index [llength $points]
        set edge ^
        set edge_time 0.0
        if { [regexp {[\^v](?:max|min) (\S+) ([\^v])} [$first tag] -> clock_name edge] } {
          set waveform [[lindex [get_clocks $clock_name] 0] waveform]
          set edge_time [sta::time_sta_ui [lindex $waveform [expr { $edge eq "v" }]]]
        }
        if { $index < [llength $all_pins] && ![$end is_path_delay] } {
          set clock_pin [lindex $all_pins $index]
          if { [get_full_name [get_cells -of_objects $clock_pin]] eq [get_full_name $start_cell] } {
            set transition [expr { $edge eq "v" ? "fall" : "rise" }]
            set launch [expr { [get_property $clock_pin arrival_${side}_$transition] - $edge_time }]
          }
        }
        set clock_to_output [expr { $first_arrival - $edge_time - $launch }]
      }
      set capture [expr { [$end is_path_delay] ? 0.0 : [sta::time_sta_ui [$end target_clk_delay]] }]

      # cell and wire delays along the data path
      set cell_delay $clock_to_output
      set wire_delay 0.0
      set depth 0
      set previous $first_arrival
      foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set arrival [expr { [$point arrival] * $time_unit }]
        if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
          set cell_delay [expr { $cell_delay + $arrival - $previous }]
          incr depth
          lappend cells [get_cells -of_objects $pin]
        } else {
          set wire_delay [expr { $wire_delay + $arrival - $previous }]
        }
        set previous $arrival
      }
      array set threshold {R 0 L 0 SL 0}
      foreach cell $cells {
        if { [regexp {_(R|L|SL)$} [get_property $cell ref_name] -> vt] } {
          incr threshold($vt)
        }
      }

      lappend lines [join [list $check [format %.3f $slack] [get_full_name $start] $finish_name \
        $start_unit $end_unit [either [get_property $start is_port] [get_property $finish is_port]] \
        [either $start_sram $end_sram] $crossing $depth [format %.1f $cell_delay] [format %.1f $wire_delay] \
        [format %.1f $launch] [format %.1f $capture] [format %.1f [expr { $capture - $launch }]] \
        $threshold(R) $threshold(L) $threshold(SL)] \t]
      incr written($check)
    }
  }
  set list [open $::env(FLAT_ENDPOINTS) w]
  puts $list "# flat endpoints $mode $corner setup $written(setup) hold $written(hold)"
  puts $list [join {# check slack_ps start end start_unit end_unit port sram crossing depth \
    cell_ps wire_ps launch_ps capture_ps skew_ps rvt lvt slvt} \t]
  foreach line $lines {
    puts $list $line
  }
  close $list
  puts "flat: endpoints $written(setup) setup and $written(hold) hold in $::env(FLAT_ENDPOINTS)"
  foreach check {setup hold} {
    if { $written($check) != $expected($check) } {
      fail "$written($check) $check endpoints listed of $expected($check) failing"
    }
  }
}

# Clock insertion and skew: the latest rising arrival at each sink of clk, with
# the port's driving cell and the late derate. Lockup latches are listed but
# left out of the figures, which count flops and SRAMs.
lassign $::env(FLAT_CLOCK_LIMITS) insertion_limit skew_limit
foreach kind {flop sram latch} {
  set times($kind) {}
}
# The write clock of a register file has no clock-to-output arc, so the SRAMs'
# clock pins are taken from the macros themselves.
set sink_pins [all_registers -clock clk -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  lappend sink_pins {*}[get_pins -of_objects $macro -filter "is_clock == 1"]
}
foreach pin [lsort -unique $sink_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  switch -glob $master {
    fake*   { set kind sram }
    DLL*    -
    DHL*    { set kind latch }
    default { set kind flop }
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1e6 } {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  lappend times($kind) [list $arrival [get_full_name $pin]]
}
set sinks {}
foreach kind {flop sram latch} {
  if { [llength $times($kind)] == 0 } {
    continue
  }
  set sorted [lsort -real -index 0 $times($kind)]
  puts [format "flat: clock %-5s %6d pins, earliest %.1f ps at %s, latest %.1f ps at %s" $kind \
    [llength $sorted] [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1]]
  if { $kind in {flop sram} } {
    lappend sinks {*}$sorted
  }
}
if { [llength $times(flop)] == 0 } {
  fail "no flop on clk"
} else {
  set sinks [lsort -real -index 0 $sinks]
  set insertion [lindex $sinks end 0]
  set skew [expr { $insertion - [lindex $sinks 0 0] }]
  puts [format "flat: clock insertion %.1f ps, skew %.1f ps over %d sinks (limits %s and %s)" \
    $insertion $skew [llength $sinks] $insertion_limit $skew_limit]
  if { $insertion > $insertion_limit } {
    fail [format "clock insertion %.1f ps over %s" $insertion $insertion_limit]
  }
  if { $skew > $skew_limit } {
    fail [format "clock skew %.1f ps over %s" $skew $skew_limit]
  }
}

if { $failures } {
  puts "flat: FAIL $failures checks"
  exit 1
}
puts "flat: PASS"
