# Slice floorplan hook: scan flops are swapped in before macros, taps and grid
set scan_exclude {}
source [file join [file dirname [info script]] .. scan swap.tcl]
