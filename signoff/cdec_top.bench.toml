# bench settings of cdec_top

# Simulation models of the kit's macros. The fault package comes first, since
# the bench and both models read it.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/cdec_sram_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
