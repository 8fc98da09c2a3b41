# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view (0.7 V, 25 C), so they are derated by 10% at every corner.
# The color-list macro is seen here only when the slices are read flat rather than by their views.
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}
