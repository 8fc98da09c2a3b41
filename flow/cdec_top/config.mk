# Top level layout settings
PROJECT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT)/flow/cdec_top
SLICE_DIR := $(PROJECT)/build/flow/cdec_slice/results/asap7/cdec_slice/base

export PLATFORM    = asap7
export DESIGN_NAME = cdec_top

include $(LEVEL_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(cdec_top_RTL))
export SDC_FILE     ?= $(PROJECT)/constraints/cdec_top/flow.sdc

# libraries and corners; the slices are the placed slice's views
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SLICE_DIR)/cdec_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_DIR)/cdec_slice_typical.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_DIR)/cdec_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_DIR)/cdec_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* \
  DFF*_SL DLL*_SL DHL*_SL ICG*_SL

# floorplan: outline derived in the specification, section Floorplan
export DIE_AREA  = 0 0 424.656 213.30
export CORE_AREA = 1.08 1.08 423.576 212.22

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(LEVEL_DIR)/fastroute.tcl
export IO_PLACER_H       = M6
export IO_PLACER_V       = M7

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
# Cells swell where a trial route is crowded until its demand is at most 80%
# of the tracks there. At 85%, the rebuilt top of release 2.0 kept one or two
# gcell edges over after repair in the strip between the slices' north edge
# and the register files, as soon as two registers moved out of a channel.
export PLACE_DENSITY                 = 0.60
export ROUTE_DEMAND_TARGET           = 0.80
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/io_pins.tcl
export PRE_DETAIL_PLACE_TCL          = $(LEVEL_DIR)/band_registers.tcl

# Repair buffers the nets into and over the slices against crosstalk, the
# beat bus in the north band above all. No sign-off check models coupling, so
# these buffers are the layout's only guard against it.
export BLOCK_NOISE_REPAIR = 1

# clock tree, routing and the stages after it
include $(LEVEL_DIR)/backend.mk
