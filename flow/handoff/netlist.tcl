# Netlists of the final database, with and without supply connections

foreach name {HANDOFF_DB HANDOFF_NETLIST HANDOFF_PG_NETLIST} {
  if { ![info exists ::env($name)] } {
    puts "handoff: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)

# Taps, fillers and decaps have no signal pin and are left out.
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if { [$master getName] in $physical } {
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr { [$pin getSigType] ni {POWER GROUND} }]
  }
  if { !$signals } {
    lappend physical [$master getName]
  }
}
puts "handoff: netlists without [join $physical {, }]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)
