# Top power grid
#
# M1 and M2 rails and M5 straps feed the top's own rows. M6 and M7 straps run
# over the whole core and join the slices' M5 supply pins, and M8 and M9 carry
# the bump array's current. M8 and M9 straps are at the layers' widest (2 um)
# and closest (1 um). M7 straps, which may be at most 0.64 um wide, stand at
# 2.7 um and take 40% of M7, which the top routes little on. The via pitches
# keep V6 and V8 cut spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The drop analysis draws a slice's current at the middle of each of its M5
# supply pins, 0.12 um wide, which dropped 3 mV along the pin to the nearest
# M6 strap. The M6 pairs are set so that one pair straddles that line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cdec_slice" } {
    set box [$inst getBBox]
    set slice_middle [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
}
set m6_offset [expr { fmod($slice_middle - 0.192 - $core_y, 5.4) }]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the M6 straps come down onto their M5 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cdec_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M5 M6}

# Tile-buffer register files: each one's 5 mW or more comes up from its M4
# bars through M5 straps of its own at 1.08 um, which join the core's M6. With
# only the core grid, one M5 strap a net crossed a file, and the file dropped
# 15 mV through it. The straps cover only the middle of the file, from 1.7 um
# to 6.7 um, and M6 keeps the core's straps alone, because the beat bus
# crosses the files on M6 and global route overflowed with more straps there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MX} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.8 \
  -number_of_straps 5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 2.0 \
  -number_of_straps 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
