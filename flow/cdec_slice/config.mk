# Slice partition layout settings
PROJECT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT)/flow/cdec_slice
SCAN_DIR  := $(PROJECT)/flow/scan

export PLATFORM    = asap7
export DESIGN_NAME = cdec_slice

include $(LEVEL_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(cdec_slice_RTL))
export SDC_FILE     ?= $(PROJECT)/constraints/cdec_slice/flow.sdc

# libraries and corners
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Flops, latches and clock gates stay RVT or LVT. DFFHQx4 has no scan twin and
# the negative-edge flops are not used. The platform sets this list with a plain
# assignment, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* \
  DFF*_SL DLL*_SL DHL*_SL ICG*_SL

# floorplan: outline derived in the specification, section Floorplan
export DIE_AREA  = 0 0 99.144 147.69
export CORE_AREA = 1.08 1.08 98.064 146.61

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# spare-cell groups, fixed before placement
export POST_PDN_TCL = $(PROJECT)/flow/spares/place.tcl
export SPARE_PLAN   = $(LEVEL_DIR)/spare_plan.tcl

# placement
# The gather's selections crowded M4 at the default demand target of 1.0 (2% of
# the die over capacity). Cells swell where a trial route is crowded until its
# demand is at most 80% of the tracks there.
export PLACE_DENSITY                 = 0.62
export ROUTE_DEMAND_TARGET           = 0.80
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/io_pins.tcl

# clock tree, routing and the stages after it
include $(LEVEL_DIR)/backend.mk
