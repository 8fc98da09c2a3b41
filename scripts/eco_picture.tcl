# Picture of the ECO'd cells and their wires, the new cells highlighted
source $::env(PICTURE_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells only; the new cells are outlined afterwards from their boxes
save_image -area $::env(PICTURE_AREA) -width 900 -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
foreach inst [$block getInsts] {
  if { [string match eco_* [$inst getName]] } {
    set box [$inst getBBox]
    puts $out [format "%.3f %.3f %.3f %.3f" [expr { double([$box xMin]) / $units }] \
      [expr { double([$box yMin]) / $units }] [expr { double([$box xMax]) / $units }] \
      [expr { double([$box yMax]) / $units }]]
  }
}
close $out
