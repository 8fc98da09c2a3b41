# Top macros
#
# The four slices stand side by side on the core's south band, slice 0 in the
# west, with equal channels between them. Each tile-buffer register file stands
# in the north band above the east half of its slice, so that the four share
# out the band's power; their pins face west, toward ingress and dispatch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_south [expr { [$core yMin] / double($dbu) }]
set site_width 0.054
set row_height 0.27

# West scan band, channels and output pipeline band. The output band holds
# 11% of cells, and gives up three rows to the north band, where the beat bus
# runs between the slices and the register files: with 8.1 um there, one gcell
# edge stayed over capacity after repair.
set west_band 10.8
set channel 4.32
set south_band 20.79

set slices {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cdec_slice { lappend slices $inst }
    fakeregfile_128x64 { lappend rams $inst }
  }
}
set slices [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $slices]
set rams [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $rams]

set slice_width [expr { [[[lindex $slices 0] getMaster] getWidth] / double($dbu) }]
set slice_height [expr { [[[lindex $slices 0] getMaster] getHeight] / double($dbu) }]
set slice_y [expr { $core_south + $south_band }]
set index 0
foreach slice $slices {
  set x [expr { $core_west + $west_band + $index * ($slice_width + $channel) }]
  place_macro -macro_name [$slice getName] -orientation R0 -location [list $x $slice_y]
  incr index
}

# Register files against the core's north edge, 60% of the way into each
# slice's width. Over the west half they stood among the slice's in_ pins, and
# their collars and the 256 beat wires then crowded the 4 um between macro and
# slice (27 edges over at global route). Against the north edge they leave
# 8.9 um above the slices, under which the beat bus runs east and west.
#
# Each file's west edge sits 4 sites past a multiple of 8 sites, on the M5
# tracks where the router reaches its M4 pins. Half a track off, at the first
# and third file, 700 markers were left along the pin edges.
set core_north [expr { [$core yMax] / double($dbu) }]
set ram_height [expr { [[[lindex $rams 0] getMaster] getHeight] / double($dbu) }]
set ram_y [expr { $core_south + floor(($core_north - $core_south - $ram_height) / $row_height) * $row_height }]
set index 0
foreach ram $rams {
  set x [expr { $core_west + $west_band + $index * ($slice_width + $channel) + $slice_width * 0.6 }]
  set x [expr { (round(($x / $site_width - 4) / 8) * 8 + 4) * $site_width }]
  place_macro -macro_name [$ram getName] -orientation R0 -location [list $x $ram_y]
  incr index
}

# Room for hold buffers: a strip 6 um wide west of each register file, given a
# density of half. The global placer fills half of it; the detailed placer
# takes any blockage that is not soft as a full one, so the strip ends free of
# cells (none in it in the routed top of release 2.0) and its buffers stand
# beside it.
foreach ram $rams {
  set box [$ram getBBox]
  set strip [odb::dbBlockage_create $block \
    [expr { [$box xMin] - 8 * $dbu }] [$box yMin] [expr { [$box xMin] - 2 * $dbu }] [$box yMax]]
  $strip setMaxDensity 50
}

# The TAP and its result copy stay in the north-west corner, next to their
# pins, west of the first register file and its strip.
set tap_region [odb::dbRegion_create $block tap]
set first_ram [[lindex $rams 0] getBBox]
set first_slice [[lindex $slices 0] getBBox]
odb::dbBox_create $tap_region [$core xMin] [expr { [$first_slice yMax] + 2 * $dbu }] \
  [expr { [$first_ram xMin] - 8 * $dbu }] [$core yMax]
set tap_group [odb::dbGroup_create $tap_region tap]
foreach inst [$block getInsts] {
  if { [string match u_tap.* [$inst getName]] || [string match u_tap_results.* [$inst getName]] } {
    $tap_group addInst $inst
  }
}
