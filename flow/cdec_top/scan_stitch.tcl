# Top scan chains
#
# Chain i takes a segment of the top's own flops and then enters chain i mod 4
# of slice i / 4, whose output is the top's scan_out[i]. The segments come from
# four columns, one over each slice, of four bands each.
set scan_heads {}
set scan_tails {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend scan_heads "scan_in\[$chain\]"
  lappend scan_tails [list pin u_slice[expr { $chain / 4 }] "scan_in\[[expr { $chain % 4 }]\]"]
}
set scan_columns 4
source [file join [file dirname [info script]] .. scan stitch.tcl]
