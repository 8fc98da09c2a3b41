# Boundary timing of the top, its slices read flat or by their Liberty view, one corner and one mode a session

foreach name {BOUNDARY_NETLISTS BOUNDARY_SPEF BOUNDARY_CORNER BOUNDARY_MODE BOUNDARY_SDC BOUNDARY_PINS BOUNDARY_REPORT} {
  if { ![info exists ::env($name)] } {
    puts "boundary: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set view [expr { [info exists ::env(BOUNDARY_VIEW)] ? $::env(BOUNDARY_VIEW) : "" }]
set slices u_slice*

# Libraries of the corner, and the slice's view when it is not read flat
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
lappend libraries $kit/fakeregfile_128x64.lib $kit/fakeram7_64x256.lib
if { $view ne "" } {
  lappend libraries $view
}
foreach library $libraries {
  if { ![file exists $library] } {
    puts "boundary: FAIL no library $library"
    exit 1
  }
  read_liberty $library
}

foreach netlist $::env(BOUNDARY_NETLISTS) {
  if { ![file exists $netlist] } {
    puts "boundary: FAIL no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design cdec_top

set instances [get_cells $slices]
if { [llength $instances] != 4 } {
  puts "boundary: FAIL [llength $instances] slice instances, not 4"
  exit 1
}
set masters [lsort -unique [lmap instance $instances { get_property $instance ref_name }]]
set read_by [expr { [get_property [lindex $instances 0] is_hierarchical] ? "flat" : "view" }]
if { ($view eq "") != ($read_by eq "flat") } {
  puts "boundary: FAIL slices read $read_by, view '$view'"
  exit 1
}
puts "boundary: slices $masters read $read_by"

foreach {path spef} $::env(BOUNDARY_SPEF) {
  if { ![file exists $spef] } {
    puts "boundary: FAIL no parasitics $spef"
    exit 1
  }
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Every driver with a load needs parasitics, tie cells apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count listed partial] } {
  puts "boundary: FAIL parasitic annotation report not understood"
  exit 1
}
set unannotated 0
foreach name [lsearch -all -inline -not [split $listed \n] {}] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} [string trim $name]]]
  if { [llength $pin] != 1 } {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { $loads > 0 && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
    incr unannotated
  }
}
puts "boundary: drivers without parasitics $unannotated, in part $partial"
if { $unannotated > 0 || $partial > 0 } {
  puts "boundary: FAIL $unannotated drivers without parasitics and $partial in part"
  exit 1
}

# Mode constraints, read as sign-off reads them on a routed level
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow FF fast TT typical} $corner]
set ::SIGNOFF_MODE $mode
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
  set ::env($name) [set ::$name]
}
set ::clock_tree_built 1
source $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# Boundary pins and the leaf pins on their far side
# A slice input is seen at the leaf loads of its net inside the slice, and a
# slice output at the leaf loads of its net outside it. Read by its view, the
# slice's input pin is itself that load. A net keeps the name of the port that
# it leaves a slice by, which is how a hierarchical pin is followed inward.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [get_property [get_cells -of_objects $pin] is_hierarchical] } {
      set inner [get_nets -quiet [get_full_name $pin]]
      if { [llength $inner] && [get_full_name $inner] ne [get_full_name $net] } {
        lappend loads {*}[leaf_loads $inner]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}
set classes {}
foreach pin [get_pins -of_objects $instances] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  set port [lindex [split $name /] end]
  set direction [get_property $pin direction]
  if { $port eq "clk" } {
    continue
  }
  if { $direction eq "input" } {
    set label into
  } elseif { $direction eq "output" } {
    set label out_of
  } else {
    continue
  }
  if { $read_by eq "view" && $label eq "into" } {
    lappend classes [list $label $name [list $pin]]
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set ends {}
  if { [llength $net] } {
    foreach leaf [leaf_loads $net] {
      if { [string match $instance/* [get_full_name $leaf]] == ($label eq "into") } {
        lappend ends $leaf
      }
    }
  }
  lappend classes [list $label $name $ends]
}

# Worst slack at each boundary pin over every path through it
proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack eq "" || ![string is double $slack] || abs($slack) > 1e6 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
set table [open $::env(BOUNDARY_PINS) w]
puts $table "class,pin,setup_ps,hold_ps"
set timed 0
foreach entry $classes {
  lassign $entry label name ends
  set setup [worst $ends slack_max]
  set hold [worst $ends slack_min]
  if { $setup ne "" || $hold ne "" } {
    incr timed
  }
  puts $table [format "%s,%s,%s,%s" $label $name \
    [expr { $setup eq "" ? "" : [format %.2f $setup] }] [expr { $hold eq "" ? "" : [format %.2f $hold] }]]
}
close $table
puts "boundary: pins [llength $classes], with a slack $timed"

# Worst boundary paths between the top's registers and the slices, on clk
# alone. The crossings to and from tck are bounded by delays that ignore clock
# latency, which a view holds inside its arcs, so they are left to the pins.
set outer {}
set inner {}
foreach register [all_registers -cells -clock clk] {
  if { [string match $slices/* [get_full_name $register]] } {
    lappend inner $register
  } else {
    lappend outer $register
  }
}
set slice_inputs {}
set slice_outputs {}
foreach entry $classes {
  lassign $entry label name ends
  if { $label eq "into" } {
    lappend slice_inputs $name
  } else {
    lappend slice_outputs $name
  }
}
# Read flat, the slices' registers stand for their pins. Read by its view, a
# slice's output path starts at the view's clock pin, so it is found through
# the output pins.
if { $read_by eq "flat" } {
  set selections [list into [list -from $outer -to $inner] out_of [list -from $inner -to $outer]]
} else {
  set selections [list into [list -from $outer -to [get_pins $slice_inputs]] \
    out_of [list -through [get_pins $slice_outputs] -to $outer]]
}
set out [open $::env(BOUNDARY_REPORT) w]
set failures 0
foreach {label selection} $selections {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      puts "boundary: FAIL no path $label the slices for $check"
      incr failures
      continue
    }
    set end [lindex $ends 0]
    puts [format "boundary: %s %s %s %s worst %.2f ps from %s to %s" $mode $corner $label $check \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    with_output_to_variable text {
      report_checks {*}$selection -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 2
    }
    puts $out $text
  }
}

# Paths through chosen boundary pins, for a closer look
if { [info exists ::env(BOUNDARY_DETAIL)] } {
  foreach pin $::env(BOUNDARY_DETAIL) {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -through [get_pins $pin] -path_delay $side -format full_clock_expanded \
          -fields {slew cap input_pins} -digits 2
      }
      puts $out $text
    }
  }
}
close $out

if { $failures } {
  puts "boundary: FAIL $failures checks"
  exit 1
}
puts "boundary: PASS"
