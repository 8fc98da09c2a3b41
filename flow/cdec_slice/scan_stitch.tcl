# Slice scan chains: four bands from south to north, each from scan_in to scan_out
set scan_heads {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_tails {{port scan_out[0]} {port scan_out[1]} {port scan_out[2]} {port scan_out[3]}}
set scan_columns 1
source [file join [file dirname [info script]] .. scan stitch.tcl]
