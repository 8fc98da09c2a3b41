# Slice SRAMs
#
# Both macros stand flush with the core's east edge in R0, so that their pins,
# all on the west edge, face the logic. The color list sits above the index
# map: decode writes it from the north, and the gather at the south edge reads
# the index map.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_south [expr { [$core yMin] / double($dbu) }]
set core_height [expr { ([$core yMax] - [$core yMin]) / double($dbu) }]
set row_height 0.27

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set color_ram $inst }
    fakeregfile_128x64 { set index_ram $inst }
  }
}

# The index map starts a quarter of the core up, above the gather's rows. The
# color list follows 30 rows higher, so that the macros' row halos stay apart
# and the rows between them run the full width. Routes to the index map's pins
# turn east under the color list: with 20 rows on the 53% core, its south-west
# corner had two gcell edges over capacity after repair.
set index_y [expr { $core_south + round($core_height * 0.25 / $row_height) * $row_height }]
set index_width [expr { [[$index_ram getMaster] getWidth] / double($dbu) }]
set index_height [expr { [[$index_ram getMaster] getHeight] / double($dbu) }]
place_macro -macro_name [$index_ram getName] -orientation R0 \
  -location [list [expr { $core_east - $index_width }] $index_y]

set color_y [expr { $index_y + $index_height + 30 * $row_height }]
set color_width [expr { [[$color_ram getMaster] getWidth] / double($dbu) }]
place_macro -macro_name [$color_ram getName] -orientation R0 \
  -location [list [expr { $core_east - $color_width }] $color_y]

# Room for hold buffers: a strip 6 um wide west of each macro is kept half free.
# It runs 6 um past the macro's north-west corner, where routes from the north
# turn to the pins and one gcell edge was over capacity without it.
foreach inst [list $index_ram $color_ram] {
  set box [$inst getBBox]
  set strip [odb::dbBlockage_create $block \
    [expr { [$box xMin] - 8 * $dbu }] [$box yMin] [expr { [$box xMin] - 2 * $dbu }] \
    [expr { [$box yMax] + 6 * $dbu }]]
  $strip setMaxDensity 50
}
