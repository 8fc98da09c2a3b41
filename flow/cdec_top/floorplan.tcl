# Top floorplan hook: scan flops are swapped in before macros, taps and grid.
# The TAP runs on tck and holds the test mode during shift, and the reset
# synchronizer must not be scanned, so both keep their plain flops.
set scan_exclude {u_tap.* u_tap_results.* u_reset.*}
source [file join [file dirname [info script]] .. scan swap.tcl]

# Tie cells take their load's name, so that a register's pattern in the
# constraints (u_tap.test_mode*) would find its tie too. They are renamed.
set tie_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    $inst rename tie_$tie_index
    incr tie_index
  }
}
