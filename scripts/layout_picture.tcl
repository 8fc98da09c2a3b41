# Picture of a placed level for the README and runs/
source $::env(PICTURE_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only: the grid's straps would cover them
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
