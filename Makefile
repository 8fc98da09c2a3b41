# Lakelet-CDEC: synthesis and layout of the slice partition and the top level
#
# Each stage of a level keeps a checksum of its inputs, and is redone only when
# that checksum changes, whatever the files' dates.

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build/flow
THREADS   := 8
export FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/layout.mk
include $(ROOT)/tools/block_noise.mk
include $(ROOT)/flow/cdec_slice/rtl.mk
include $(ROOT)/flow/cdec_top/rtl.mk

LEVELS := cdec_slice cdec_top
STAGES := synth floorplan place cts grt route eco final

.PHONY: all check FORCE
all: cdec_slice-place cdec_top-place
check: cdec_slice-check cdec_top-check

# constraints of each level
cdec_slice_SDC ?= constraints/cdec_slice/flow.sdc
cdec_top_SDC   ?= constraints/cdec_top/flow.sdc

# where the flow keeps a level's files
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
objects = $(BUILD)/$(1)/objects/asap7/$(1)/base
logs    = $(BUILD)/$(1)/logs/asap7/$(1)/base
flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
            SDC_FILE=$(ROOT)/$($(1)_SDC) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_VARS)

# inputs of each stage
cdec_slice_synth_inputs = $(cdec_slice_RTL) $(wildcard $(dir $(cdec_slice_SDC))*.sdc) \
  flow/cdec_slice/rtl.mk flow/cdec_slice/config.mk $(TOOL_FILES)
cdec_slice_floorplan_inputs = flow/cdec_slice/config.mk \
  flow/cdec_slice/floorplan.tcl flow/scan/swap.tcl flow/cdec_slice/macro_place.tcl \
  flow/cdec_slice/pdn.tcl flow/spares/place.tcl flow/cdec_slice/spare_plan.tcl $(addprefix $(call results,cdec_slice)/,1_2_yosys.v 1_synth.sdc)
cdec_slice_place_inputs = flow/cdec_slice/config.mk flow/write_def.tcl flow/report_place.tcl \
  flow/cdec_slice/io_pins.tcl flow/cdec_slice/scan_stitch.tcl flow/scan/stitch.tcl tools/layout.mk \
  $(addprefix $(call results,cdec_slice)/,2_floorplan.odb 2_floorplan.sdc)

cdec_slice_backend = flow/cdec_slice/config.mk flow/cdec_slice/backend.mk tools/layout.mk
cdec_slice_cts_inputs = $(cdec_slice_backend) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl \
  flow/sram_clocks.tcl $(addprefix $(call results,cdec_slice)/,3_place.odb 3_place.sdc)
cdec_slice_grt_inputs = $(cdec_slice_backend) $(addprefix $(call results,cdec_slice)/,4_cts.odb 4_cts.sdc)
cdec_slice_route_inputs = $(cdec_slice_backend) $(addprefix $(call results,cdec_slice)/,5_1_grt.odb 5_1_grt.sdc)
cdec_slice_eco_inputs = $(cdec_slice_backend) flow/cdec_slice/eco.tcl \
  $(addprefix $(call results,cdec_slice)/,5_route.odb 5_route.sdc)
cdec_slice_final_inputs = $(cdec_slice_backend) scripts/gds_fixed_dates.py $(addprefix $(call results,cdec_slice)/,6_1_fill.odb 6_1_fill.sdc)

cdec_top_synth_inputs = $(cdec_top_RTL) $(wildcard $(dir $(cdec_top_SDC))*.sdc) $(cdec_slice_views) \
  flow/cdec_top/rtl.mk flow/cdec_top/config.mk $(TOOL_FILES)
cdec_top_floorplan_inputs = flow/cdec_top/config.mk tools/block_noise.mk tools/block_noise_off.tcl \
  flow/cdec_top/floorplan.tcl flow/scan/swap.tcl flow/cdec_top/macro_place.tcl \
  flow/cdec_top/pdn.tcl flow/cdec_top/fastroute.tcl flow/spares/place.tcl flow/cdec_top/spare_plan.tcl $(addprefix $(call results,cdec_top)/,1_2_yosys.v 1_synth.sdc)
cdec_top_place_inputs = flow/cdec_top/config.mk flow/write_def.tcl flow/report_place.tcl \
  flow/cdec_top/io_pins.tcl flow/cdec_top/scan_stitch.tcl flow/scan/stitch.tcl flow/cdec_top/band_registers.tcl \
  $(addprefix $(call results,cdec_top)/,2_floorplan.odb 2_floorplan.sdc)

# A checksum file is rewritten only when the inputs' contents change, so its
# date moves only then. A stage whose result is missing counts as changed.
define checksum
	@mkdir -p $(@D)
	@test -e $(2) || rm -f $@
	@cd $(ROOT) && sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

$(BUILD)/%/synth.sum: FORCE
	$(call checksum,$($*_synth_inputs),$(call results,$*)/1_synth.odb)
$(BUILD)/%/floorplan.sum: FORCE | $(BUILD)/%/synth.done
	$(call checksum,$($*_floorplan_inputs),$(call results,$*)/2_floorplan.odb)
$(BUILD)/%/place.sum: FORCE | $(BUILD)/%/floorplan.done
	$(call checksum,$($*_place_inputs),$(call results,$*)/3_place.def)
$(BUILD)/%/cts.sum: FORCE | $(BUILD)/%/place.done
	$(call checksum,$($*_cts_inputs),$(call results,$*)/4_cts.odb)
$(BUILD)/%/grt.sum: FORCE | $(BUILD)/%/cts.done
	$(call checksum,$($*_grt_inputs),$(call results,$*)/5_1_grt.odb)
$(BUILD)/%/route.sum: FORCE | $(BUILD)/%/grt.done
	$(call checksum,$($*_route_inputs),$(call results,$*)/5_route.odb)
$(BUILD)/%/eco.sum: FORCE | $(BUILD)/%/route.done
	$(call checksum,$($*_eco_inputs),$(call results,$*)/6_1_fill.odb)
$(BUILD)/%/final.sum: FORCE | $(BUILD)/%/eco.done
	$(call checksum,$($*_final_inputs),$(call results,$*)/6_final.gds)

# synthesis, then the flow's netlist database
$(BUILD)/%/synth.done: $(BUILD)/%/synth.sum
	rm -f $(call results,$*)/1_* $(call reports,$*)/synth_*
	$(call flow,$*) vars > $(BUILD)/$*/synth.log 2>&1
	($(call synthesize,$(call objects,$*)/vars.sh)) >> $(BUILD)/$*/synth.log 2>&1
	$(call flow,$*) do-1_synth >> $(BUILD)/$*/synth.log 2>&1
	touch $@

# floorplan: outline, scan swap, macros, taps and power grid
$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.sum
	$(call flow,$*) vars > $(BUILD)/$*/floorplan.log 2>&1
	$(call flow,$*) do-floorplan >> $(BUILD)/$*/floorplan.log 2>&1
	touch $@

# placement: first global placement, scan stitching, pins, timing-driven
# global placement, repair and detailed placement
$(BUILD)/%/place.done: $(BUILD)/%/place.sum
	$(call flow,$*) vars > $(BUILD)/$*/place.log 2>&1
	$(call flow,$*) do-place >> $(BUILD)/$*/place.log 2>&1
	cd $(call results,$*) && $(call layout_script,$(ROOT)/flow/write_def.tcl) >> $(BUILD)/$*/place.log 2>&1
	$(call flow,$*) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl > $(BUILD)/$*/place_report.log 2>&1
	touch $@

# clock tree: the tree, the SRAM clock pins on it, then timing repair and
# detailed placement
$(BUILD)/%/cts.done: $(BUILD)/%/cts.sum
	$(call flow,$*) vars > $(BUILD)/$*/cts.log 2>&1
	$(call flow,$*) do-cts >> $(BUILD)/$*/cts.log 2>&1
	touch $@

# global route with repair; detailed routing waits for a route without overflow
$(BUILD)/%/grt.done: $(BUILD)/%/grt.sum
	$(call flow,$*) vars > $(BUILD)/$*/grt.log 2>&1
	$(call flow,$*) do-grt >> $(BUILD)/$*/grt.log 2>&1
	$(call layout_overflow_free,$(call logs,$*)/5_1_grt.log)
	touch $@

# detailed routing and filler cells
$(BUILD)/%/route.done: $(BUILD)/%/route.sum
	$(call flow,$*) vars > $(BUILD)/$*/route.log 2>&1
	$(call flow,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(BUILD)/$*/route.log 2>&1
	touch $@

# Repair on extracted wires of the routed database. Its result takes the name
# of the flow's density fill step, which ASAP7 leaves empty, so that the final
# report reads it.
$(BUILD)/%/eco.done: $(BUILD)/%/eco.sum
	$(call flow,$*) vars > $(BUILD)/$*/eco.log 2>&1
	$(call flow,$*) run RUN_SCRIPT=$(ROOT)/flow/$*/eco.tcl >> $(BUILD)/$*/eco.log 2>&1
	touch $@

# Final database, DEF, netlist and GDS. The GDS headers' write times are
# cleared, so that unchanged inputs give the same file.
$(BUILD)/%/final.done: $(BUILD)/%/final.sum
	$(call flow,$*) vars > $(BUILD)/$*/final.log 2>&1
	$(call flow,$*) do-6_final.sdc do-6_report do-gds >> $(BUILD)/$*/final.log 2>&1
	python3 scripts/gds_fixed_dates.py $(call results,$*)/6_final.gds >> $(BUILD)/$*/final.log 2>&1
	touch $@

# floorplan and scan targets on the placed level
$(addsuffix -check,$(LEVELS)): %-check: $(BUILD)/%/place.done
	CHECK_LEVEL=$* CHECK_DEF=$(call results,$*)/3_place.def CHECK_VARS=$(call objects,$*)/vars.tcl \
	  CHECK_PARTITION_CHAINS=$(call reports,cdec_slice)/scan_chains.tsv \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# The top's check must fail on the slice's chain report with its latches removed.
.PHONY: cdec_top-check-fail
cdec_top-check-fail: $(BUILD)/cdec_top/place.done
	mkdir -p $(ROOT)/build/own_checks/floorplan_case
	sed -f tests/cases/slice_chains_without_lockups.sed $(call reports,cdec_slice)/scan_chains.tsv \
	  > $(ROOT)/build/own_checks/floorplan_case/slice_chains.tsv
	if CHECK_LEVEL=cdec_top CHECK_DEF=$(call results,cdec_top)/3_place.def \
	    CHECK_VARS=$(call objects,cdec_top)/vars.tcl \
	    CHECK_PARTITION_CHAINS=$(ROOT)/build/own_checks/floorplan_case/slice_chains.tsv \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(ROOT)/build/own_checks/floorplan_case/check.log 2>&1; then \
	  echo "check_floorplan: the case passed"; exit 1; \
	fi
	grep -c 'leaves u_slice. without a lockup latch' $(ROOT)/build/own_checks/floorplan_case/check.log

# setup slack percentiles of a routed level at SS, which size the spare cells' reach
.PHONY: $(addprefix endpoint-slack-,$(LEVELS))
$(addprefix endpoint-slack-,$(LEVELS)): endpoint-slack-%: $(BUILD)/%/final.done
	$(call flow,$*) run RUN_SCRIPT=$(ROOT)/scripts/endpoint_slack.tcl > $(BUILD)/$*/endpoint_slack.log 2>&1
	grep '^endpoint_slack' $(BUILD)/$*/endpoint_slack.log

# pictures of the placed levels, reduced to 32 colours
runs/%_place.png: $(BUILD)/%/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_VARS=$(call objects,$*)/vars.tcl \
	  PICTURE_DEF=$(call results,$*)/3_place.def PICTURE_PNG=$(BUILD)/$*/place.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/$*/picture.log 2>&1
	convert $(BUILD)/$*/place.png -colors 32 PNG8:$@

runs/%_final.png: $(BUILD)/%/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_VARS=$(call objects,$*)/vars.tcl \
	  PICTURE_DEF=$(call results,$*)/6_final.def PICTURE_PNG=$(BUILD)/$*/final.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/$*/picture_final.log 2>&1
	convert $(BUILD)/$*/final.png -colors 32 PNG8:$@

.PHONY: pictures $(addsuffix -check,$(LEVELS))
pictures: $(foreach level,$(LEVELS),runs/$(level)_place.png) runs/cdec_slice_final.png

# Clock insertion delay and skew of the routed slice at both corners, against
# the plan's slice share of 270 ps and the specification's skew of 100 ps
cdec_slice_clock_limits := 270 100
.PHONY: cdec_slice-clock
cdec_slice-clock: $(BUILD)/cdec_slice/final.done
	for corner in slow fast; do \
	  CLOCK_VARS=$(call objects,cdec_slice)/vars.tcl CLOCK_DEF=$(call results,cdec_slice)/6_final.def \
	    CLOCK_SPEF=$(call results,cdec_slice)/6_final.spef CLOCK_CORNER=$$corner \
	    CLOCK_LIMITS="$(cdec_slice_clock_limits)" openroad -exit -no_init scripts/clock_insertion.tcl \
	    > $(BUILD)/cdec_slice/clock_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(flop|latch|sram|corner|FAIL)' $(BUILD)/cdec_slice/clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Views of the routed slice for the top level: LEF, and Liberty for each corner
# from a session of its own. Their constraints are the hand-off views', which
# keep the chain pins' setup, so that the top times shift into the slices.
cdec_slice_views = $(addprefix $(call results,cdec_slice)/,cdec_slice.lef \
  cdec_slice_slow.lib cdec_slice_typical.lib cdec_slice_fast.lib)
cdec_slice_abstract_inputs = $(cdec_slice_backend) flow/cdec_slice/abstract.tcl flow/handoff/liberty_constraints.py \
  $(addprefix $(call results,cdec_slice)/,6_final.odb 6_final.sdc)

$(BUILD)/cdec_slice/abstract.sum: FORCE | $(BUILD)/cdec_slice/final.done
	$(call checksum,$(cdec_slice_abstract_inputs),$(call results,cdec_slice)/cdec_slice_fast.lib)
$(BUILD)/cdec_slice/abstract.done: $(BUILD)/cdec_slice/abstract.sum
	python3 flow/handoff/liberty_constraints.py $(call results,cdec_slice)/6_final.sdc \
	  $(call results,cdec_slice)/abstract.sdc > $(BUILD)/cdec_slice/abstract_sdc.log
	for corner in slow typical fast; do \
	  $(call flow,cdec_slice) run RUN_SCRIPT=$(ROOT)/flow/cdec_slice/abstract.tcl CORNERS=$$corner \
	    > $(BUILD)/cdec_slice/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@
$(BUILD)/cdec_top/synth.sum: | $(BUILD)/cdec_slice/abstract.done

.PHONY: cdec_slice-abstract
cdec_slice-abstract: $(BUILD)/cdec_slice/abstract.done

# The top's bump feed points for sign-off's [power] table, from its placed grid
$(BUILD)/cdec_top/bump_sources.toml: $(BUILD)/cdec_top/place.done scripts/bump_sources.tcl
	BUMP_VARS=$(call objects,cdec_top)/vars.tcl BUMP_DEF=$(call results,cdec_top)/3_place.def BUMP_TOML=$@ \
	  openroad -exit -no_init scripts/bump_sources.tcl > $(BUILD)/cdec_top/bump_sources.log 2>&1

.PHONY: cdec_top-bumps
cdec_top-bumps: $(BUILD)/cdec_top/bump_sources.toml

# top stages from the clock tree on
include $(ROOT)/flow/cdec_top/stages.mk

define level_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2).done
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_stage,$(level),$(stage)))))

.SECONDARY:

# scan shift simulation of the placed levels
include $(ROOT)/tools/scan_shift.mk

# equivalence of the flow's netlists with the RTL
include $(ROOT)/tools/equivalence.mk

# continuous integration
include $(ROOT)/ci.mk

# release 1.1 ECO of the top
include $(ROOT)/eco.mk

# hand-off views for chip integration
include $(ROOT)/handoff.mk
include $(ROOT)/study.mk
