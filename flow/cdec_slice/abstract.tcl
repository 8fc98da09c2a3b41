# Views of the routed slice for the top level, one corner a session
#
# With several corners loaded, every view would take the slow corner's clock
# to output. The SDC has no driving cells, which would otherwise count into
# every arc of the model, and no setup false path on the chain pins, so that
# scan_in keeps its setup arc. The clock is propagated on extracted wires, so the
# arcs carry the slice's own insertion delay, which the top's trunk balances.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb abstract.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef
read_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name cdec_slice_$corner $::env(RESULTS_DIR)/cdec_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/cdec_slice.lef
}
