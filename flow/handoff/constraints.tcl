# Constraints of one mode, written back by the timer from the final layout
#
# The mode's SDC takes the port budgets' reference register from the routed
# clock tree, so it is read on the final DEF with sign-off's parasitics. The
# written file holds only numbers and names, and sources no other file.
foreach name {HANDOFF_VARS HANDOFF_DEF HANDOFF_SPEF HANDOFF_MODE HANDOFF_SDC HANDOFF_CORNER HANDOFF_WORK HANDOFF_OUT} {
  if { ![info exists ::env($name)] } {
    puts "handoff: FAIL $name is not set"
    exit 1
  }
}
source $::env(HANDOFF_VARS)
source [file dirname [info script]]/libraries.tcl

# One corner alone: the register nearest the mean arrival is then the one
# that sign-off's session of that corner takes.
foreach library [corner_libraries $::env(HANDOFF_CORNER) $::env(HANDOFF_WORK) {}] {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# mode constraints, read from the project's root as on the routed level
set ::clock_tree_built 1
cd [file dirname [file dirname [file dirname [file normalize $::env(HANDOFF_SDC)]]]]
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
puts "handoff: constraints of $::env(HANDOFF_MODE) written to $::env(HANDOFF_OUT)"
