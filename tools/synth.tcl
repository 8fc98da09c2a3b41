# Synthesis of one level, from the layout flow's variables (vars.sh of the level)
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR]
file mkdir $results $reports

set_thread_count [setting NUM_CORES 1]

# libraries of the slow corner, macros and hardened blocks last
set dont_use [concat [setting DONT_USE_CELLS] [setting HOLD_ONLY_CELLS]]
read_liberty -dont_use $dont_use {*}[setting SLOW_LIB_FILES [setting LIB_FILES]]
read_lef -tech [setting TECH_LEF]
read_lef -library [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef -library $lef
}

# Each constant output gets its own tie cell, so that scan stitching can take
# the tie cells off the chain outputs one by one.
set_tie_cells -per_port -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]
set_port_buffer [lindex [setting MIN_BUF_CELL_AND_PORTS] 0]
set_design_rules -keep_tap_names

# Registers pair by name with the RTL and keep their polarity, so that the
# equivalence and sign-off checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend blackboxes -blackbox $module
}
read_rtl -top [setting DESIGN_NAME] {*}$blackboxes {*}[setting VERILOG_FILES]
link_design [setting DESIGN_NAME]
# The constraints use sign-off's clock-arrival helpers from its own folder.
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

synthesize

write_netlist $results/1_2_yosys.v
# The constraints source their neighbours, so the flow reads them where they stand.
set out [open $results/1_2_yosys.sdc w]
puts $out "source [file normalize [setting SDC_FILE]]"
close $out

# reports
report_cell_usage -flat > $reports/synth_stat.txt
report_wns > $reports/synth_check.txt
report_tns >> $reports/synth_check.txt
report_checks -path_count 20 >> $reports/synth_check.txt
report_estimate -path_count 10 > $reports/synth_estimate.txt
