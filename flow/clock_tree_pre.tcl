# Clock tree, before it is built
#
# The tree is routed on M4 and M5, so its wires are estimated with M5's values
# in place of the platform's, which are about three times as resistive.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] sram_clocks.tcl]
