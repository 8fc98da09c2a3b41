# Synthesis of one level for the equivalence check, with its inner stages kept as hints
# Words: top, output folder, constraints, threads, Liberty files, sources, black boxes
lassign $argv top out_dir sdc threads libraries sources blackboxes
file mkdir $out_dir/netlist

set_thread_count $threads

read_liberty {*}$libraries

# Registers pair by name with the RTL and keep their polarity, as in the flow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $blackboxes {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/netlist/$top.v
report_cell_usage -flat > $out_dir/cells.txt
