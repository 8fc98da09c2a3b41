# Slice pins by edge
#
# Tiles come in at the north edge and samples leave at the south edge. The
# MBIST bus joins the controller in the top level's north band, so it lands on
# the north edge above the SRAM collars. Scan and test pins face the top
# level's scan pins on the west edge. The east edge is left to the SRAMs.
set die [ord::get_die_area]
set width [expr { [lindex $die 2] - [lindex $die 0] }]
set height [expr { [lindex $die 3] - [lindex $die 1] }]
set middle [expr { $width * 0.5 }]

set_io_pin_constraint -region top:0-[expr { $middle - 2 }] \
  -pin_names [get_ports {in_valid in_ready in_config* in_data*}]
set_io_pin_constraint -region top:[expr { $middle - 2 }]-[expr { $middle + 2 }] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:[expr { $middle + 2 }]-$width \
  -pin_names [get_ports {mbist_*}]
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {out_*}]
set_io_pin_constraint -region left:[expr { $height * 0.4 }]-[expr { $height * 0.6 }] \
  -pin_names [get_ports {scan_* test_mode}]
