# Views of the placed slice for the top level, one corner a session
#
# With several corners loaded, every view would take the slow corner's clock
# to output. The SDC has no driving cells, which would otherwise count into
# every arc of the model.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name cdec_slice_$corner $::env(RESULTS_DIR)/cdec_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/cdec_slice.lef
}
