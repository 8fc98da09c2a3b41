# Netlist of a placed database, without the physical-only cells
read_db $::env(PLACED_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
