# Slice power grid: M1 and M2 rails under the rows, M5 straps as supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are M4 bars across the whole macro, joined from the
# core grid's M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -orient {R0 MX} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
