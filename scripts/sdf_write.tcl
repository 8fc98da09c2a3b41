# Delays and timing checks of a level with its partitions, one corner, as SDF

foreach name {SDF_TOP SDF_NETLISTS SDF_SPEF SDF_CORNER SDF_OUT} {
  if { ![info exists ::env($name)] } {
    puts "sdf: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(SDF_CORNER)

# Libraries of the corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram7_64x256.lib

# Netlists
foreach netlist $::env(SDF_NETLISTS) {
  if { ![file exists $netlist] } {
    puts "sdf: FAIL no netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $::env(SDF_TOP)

# A cell without a timing view would get no delays and no checks.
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
puts "sdf: cells $leaves"
if { [llength $empty] } {
  puts "sdf: FAIL [llength $empty] cells have no timing view, first [lindex $empty 0]"
  exit 1
}

# Parasitics, the level's own and each partition copy's
foreach {path spef} $::env(SDF_SPEF) {
  if { ![file exists $spef] } {
    puts "sdf: FAIL no parasitics $spef"
    exit 1
  }
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Outputs without a load and tie cells have no net in the parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count listed partial] } {
  puts $text
  puts "sdf: FAIL parasitic annotation report not understood"
  exit 1
}
set unannotated 0
foreach name [lsearch -all -inline -not [split $listed \n] {}] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} [string trim $name]]]
  if { [llength $pin] != 1 } {
    puts "sdf: FAIL unannotated driver '$name' not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] + [llength $ports] > 0 && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
    puts "  no parasitics at [get_full_name $pin]"
    incr unannotated
  }
}
puts "sdf: drivers without parasitics $unannotated ($count listed), in part $partial"
if { $unannotated > 0 || $partial > 0 } {
  puts "sdf: FAIL drivers without parasitics"
  exit 1
}

# Port drivers and loads as the port constraints set them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# No clocks or case analysis, so that every arc gets its delay and the
# clock trees are timed as wires and buffers.
write_sdf -digits 2 -compute_unused_arcs $::env(SDF_OUT)
puts "sdf: written $::env(SDF_OUT)"
