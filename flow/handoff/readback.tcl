# Hand-off constraints of one mode, read back on the hand-off netlist and
# parasitics in a fresh timing session of one corner
foreach name {HANDOFF_VARS HANDOFF_DIR HANDOFF_TOP HANDOFF_CORNER HANDOFF_MODE HANDOFF_BLOCK_VIEWS HANDOFF_WORK} {
  if { ![info exists ::env($name)] } {
    puts "readback: FAIL $name is not set"
    exit 1
  }
}
source $::env(HANDOFF_VARS)
source [file dirname [info script]]/libraries.tcl
set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)

foreach library [corner_libraries $corner $::env(HANDOFF_WORK) $::env(HANDOFF_BLOCK_VIEWS)] {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  foreach view $::env(HANDOFF_BLOCK_VIEWS) {
    if { [file tail $view] eq [file tail $lef] } {
      set lef $view
    }
  }
  read_lef $lef
}

read_verilog $folder/$top.v
link_design $top

# analysis as at sign-off: on-chip variation with the SDC's derates,
# recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_sdc $folder/sdc/${mode}_$corner.sdc

# Parasitics after the constraints, so that the port loads count in them.
read_spef $folder/$top.$corner.spef

with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "readback: $mode $corner unannotated drivers $unannotated"

foreach {side check} {max setup min hold} {
  puts [format "readback: %s %s %s worst %.3f ps" $check $mode $corner [worst_slack -$side]]
}
report_checks -path_delay [dict get {SS max FF min} $corner] -format full_clock_expanded -digits 2
