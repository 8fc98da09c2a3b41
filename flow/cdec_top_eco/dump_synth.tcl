# Netlist dump of the patched RTL's synthesis
source [file dirname [file normalize [info script]]]/dump.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
eco_dump $::env(RESULTS_DIR)/1_synth_netlist.txt
