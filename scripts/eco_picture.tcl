# Picture of the ECO's corner, the spare cells that it uses outlined
source $::env(PICTURE_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells only; the used spares are outlined afterwards from their boxes
save_image -area $::env(PICTURE_AREA) -width 900 -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set table [open $::env(PICTURE_CELLS)]
gets $table
set names {}
while { [gets $table line] >= 0 } {
  lappend names [lindex [split $line \t] 0]
}
close $table
if { [llength $names] == 0 } {
  error "eco_picture: $::env(PICTURE_CELLS) names no cell"
}
set out [open $::env(PICTURE_BOXES) w]
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco_picture: no cell $name"
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" [expr { double([$box xMin]) / $units }] \
    [expr { double([$box yMin]) / $units }] [expr { double([$box xMax]) / $units }] \
    [expr { double([$box yMax]) / $units }]]
}
close $out
