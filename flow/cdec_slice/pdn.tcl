# Slice power grid: M1 and M2 rails under the rows, M5 straps as supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The register file's 5 mW reaches the grid over its own thin M4 bars, and the
# 5.4 um pitch gives only two straps a net across its 8.36 um, which dropped
# 0.47%. Straps halfway between the others are added over it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    set box [$inst getBBox]
    set west [expr { [$box xMin] / double($dbu) - $core_x }]
    set east [expr { [$box xMax] / double($dbu) - $core_x }]
    set offset [expr { 0.3 + 2.7 + 5.4 * ceil(($west - 3.0) / 5.4) }]
    set count [expr { int(floor(($east - $offset) / 5.4)) + 1 }]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset \
      -number_of_straps $count
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are M4 bars across the whole macro, joined from the
# core grid's M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -orient {R0 MX} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
