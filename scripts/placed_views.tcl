# Netlist and estimated parasitics of a placed level, for flat timing before it is routed
foreach name {PLACED_DB PLACED_LIBERTY PLACED_NETLIST} {
  if { ![info exists ::env($name)] } {
    puts "placed_views: $name is not set"
    exit 1
  }
}
foreach library $::env(PLACED_LIBERTY) {
  read_liberty $library
}
read_db $::env(PLACED_DB)

# wire estimates as the flow's placement and clock tree steps set them
if { [info exists ::env(PLACED_SPEF)] } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
