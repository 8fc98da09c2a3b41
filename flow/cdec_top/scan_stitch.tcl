# Top scan chains
#
# Chain i enters chain i mod 4 of slice i / 4 straight from scan_in[i], as the
# RTL connects them, and goes on from that slice chain's output through a
# segment of the top's own flops to scan_out[i]. The segments come from four
# columns, one over each slice, of four bands each.
set scan_heads {}
set scan_tails {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend scan_heads "scan_in\[$chain\]"
  lappend scan_tails [list port "scan_out\[$chain\]"]
}
set scan_columns 4
source [file join [file dirname [info script]] .. scan stitch.tcl]

# Each segment was stitched from scan_in[i], which still feeds the slice's
# chain input, and scan_out[i] no longer takes the slice's chain output. The
# segment's first shift input moves to that output, and the chain report gets
# the slice chain in front. The slice's own lockup latch at its chain end
# passes the bit after the falling edge of the slice flop's clock, which a
# latch at the top could not take, since that flop is behind a gate inside.
set rows [dict create]
set table [open $::env(REPORTS_DIR)/scan_chains.tsv]
set header [gets $table]
while { [gets $table line] >= 0 } {
  dict lappend rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
}
close $table

set table [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $table $header
for { set chain 0 } { $chain < 16 } { incr chain } {
  set slice [$block findInst u_slice[expr { $chain / 4 }]]
  set slice_out [$slice findITerm "scan_out\[[expr { $chain % 4 }]\]"]
  set slice_clock [[$slice findITerm clk] getNet]
  if { [$slice_out getNet] ne "NULL" } {
    utl::error FLW 903 "scan stitch: [$slice getName]/[[$slice_out getMTerm] getName] still drives a net"
  }
  set out_net [odb::dbNet_create $block scan_slice_out_$chain]
  $slice_out connect $out_net

  set first [$block findInst [lindex [dict get $rows $chain] 0 1]]
  set first_in [$first findITerm SI]
  $first_in disconnect
  $first_in connect $out_net

  puts $table "$chain\t0\t[$slice getName]/[[$slice_out getMTerm] getName]\tblock\t[$slice_clock getName]"
  foreach row [dict get $rows $chain] {
    puts $table "$chain\t[join $row \t]"
  }
}
close $table
puts "scan stitch: slice chains first"
