# Top power grid
#
# M1 and M2 rails and M5 straps feed the top's own rows. M6 and M7 straps run
# over the whole core and join the slices' M5 supply pins, and M8 and M9 carry
# the bump array's current. The via pitches keep V6 and V8 cut spacing, and
# straps of 1.6 um on M8 and M9 need 1.0 um between them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the M6 straps come down onto their M5 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cdec_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M5 M6}

# tile-buffer register files: M4 supply bars joined from M5
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MX} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
