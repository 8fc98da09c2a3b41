# Top floorplan hook: scan flops are swapped in before macros, taps and grid.
# The TAP runs on tck and holds the test mode during shift, and the reset
# synchronizer must not be scanned, so both keep their plain flops.
set scan_exclude {u_tap.* u_tap_results.* u_reset.*}
source [file join [file dirname [info script]] .. scan swap.tcl]
