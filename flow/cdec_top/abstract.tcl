# Views of the routed top for chip integration, one corner a session
#
# As for the slice, one corner is loaded, so that each view has its own
# corner's clock to output, and the SDC has no driving cells, which would count
# into every arc. The clock is propagated on extracted wires, so the arcs carry
# the top's insertion delay to the slices and its own registers. Each slice is
# timed by its view of the same corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb abstract.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef
read_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name cdec_top_$corner $::env(RESULTS_DIR)/cdec_top_$corner.lib
if { $corner eq "slow" } {
  source [file dirname [info script]]/abstract_lef.tcl
}
