# Top pins by edge, as the specification's port table places them; each ROP
# stream leaves the south edge under its own slice
set die [ord::get_die_area]
set width [expr { [lindex $die 2] - [lindex $die 0] }]
set height [expr { [lindex $die 3] - [lindex $die 1] }]
set middle [expr { $width / 2 }]

set_io_pin_constraint -region top:[expr { $middle - 4 }]-[expr { $middle + 4 }] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:* -pin_names [get_ports {l2_*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach slice {0 1 2 3} {
  set box [[$block findInst u_slice$slice] getBBox]
  set_io_pin_constraint -region bottom:[expr { [$box xMin] / double($dbu) }]-[expr { [$box xMax] / double($dbu) }] \
    -pin_names [get_ports rop${slice}_*]
}

set_io_pin_constraint -region left:[expr { $height * 0.6 }]-$height \
  -pin_names [get_ports {tck tms tdi tdo trst_n}]
set_io_pin_constraint -region left:0-[expr { $height * 0.6 }] \
  -pin_names [get_ports {scan_*}]
