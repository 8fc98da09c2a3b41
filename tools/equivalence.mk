# Equivalence of each level's netlists with the RTL, included by the Makefile
# after the levels' RTL lists and the flow's paths
EQCHECK_EXE     ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET  ?= 1800
EQCHECK_BUILD   := $(ROOT)/build/eqcheck
export EQCHECK_EXE SYNTH_EXE

prove = tclsh $(ROOT)/tools/eqcheck/prove.tcl -threads $(EQCHECK_THREADS) -budget $(EQCHECK_BUDGET) \
  -libraries "$$SLOW_LIB_FILES"

# The slow corner's Liberty files, macros last, come from the slice's flow settings.
$(EQCHECK_BUILD)/vars.sh: flow/cdec_slice/config.mk
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/cdec_slice/config.mk \
	  WORK_HOME=$(EQCHECK_BUILD)/flow vars > $(EQCHECK_BUILD)/vars.log 2>&1
	cp $(EQCHECK_BUILD)/flow/objects/asap7/cdec_slice/base/vars.sh $@

# Own synthesis of a level, with its inner stages as hints for the proof. The top is
# proved with the slices as black boxes, and flat with them.
equiv_sources_cdec_slice    = $(cdec_slice_RTL)
equiv_sources_cdec_top      = $(cdec_top_RTL) rtl/cdec_slice.sv
equiv_sources_cdec_top_flat = $(cdec_top_RTL) $(filter-out rtl/cdec_pkg.sv rtl/cdec_clock_gate.sv \
  rtl/cdec_misr.sv rtl/cdec_mbist_collar.sv rtl/cdec_ram_128x64.sv,$(cdec_slice_RTL))
equiv_boxes_cdec_top        = cdec_slice
equiv_clocks_cdec_slice     = clk
equiv_clocks_cdec_top       = clk tck
equiv_clocks_cdec_top_flat  = clk tck

# $(1) is the check's name, $(2) its top module
define equiv_synth
$(EQCHECK_BUILD)/$(1)/synth/netlist/$(2).v: $(EQCHECK_BUILD)/vars.sh tools/eqcheck/synth.tcl \
    $(wildcard constraints/$(2)/*.sdc) $(equiv_sources_$(1))
	rm -rf $(EQCHECK_BUILD)/$(1)/synth
	mkdir -p $(EQCHECK_BUILD)/$(1)
	. $(EQCHECK_BUILD)/vars.sh && $(SYNTH_EXE) $(ROOT)/tools/eqcheck/synth.tcl $(2) $(EQCHECK_BUILD)/$(1)/synth \
	  $(ROOT)/constraints/$(2)/flow.sdc $(EQCHECK_THREADS) "$$$$SLOW_LIB_FILES" "$(equiv_sources_$(1))" \
	  "$(equiv_boxes_$(1))" > $(EQCHECK_BUILD)/$(1)/synth.log 2>&1

.PHONY: equiv-$(1)-synth
equiv-$(1)-synth: $(EQCHECK_BUILD)/$(1)/synth/netlist/$(2).v
	. $(EQCHECK_BUILD)/vars.sh && $$(prove) -top $(2) -netlist $$< -out $(EQCHECK_BUILD)/$(1)/synth \
	  -sources "$(equiv_sources_$(1))" -blackboxes "$(equiv_boxes_$(1))" -clocks "$(equiv_clocks_$(1))" \
	  -hints $(EQCHECK_BUILD)/$(1)/synth/stages
endef
$(eval $(call equiv_synth,cdec_slice,cdec_slice))
$(eval $(call equiv_synth,cdec_top,cdec_top))
$(eval $(call equiv_synth,cdec_top_flat,cdec_top))

# The placed slice carries scan flops, proved with scan_en held at 0.
$(EQCHECK_BUILD)/%/place/3_place.v: $(BUILD)/%/place.done tools/eqcheck/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$(call results,$*)/3_place.odb PLACED_NETLIST=$@ \
	  $(call layout_script,$(ROOT)/tools/eqcheck/write_netlist.tcl) > $(@D)/write_netlist.log 2>&1

.PHONY: equiv-cdec_slice-place
equiv-cdec_slice-place: equiv-%-place: $(EQCHECK_BUILD)/%/place/3_place.v $(EQCHECK_BUILD)/vars.sh
	. $(EQCHECK_BUILD)/vars.sh && $(prove) -top $* -netlist $< -out $(EQCHECK_BUILD)/$*/place/proof \
	  -sources "$(equiv_sources_$*)" -clocks "$(equiv_clocks_$*)" -scan

# One gate of the synthesized slice is changed, and the proof must find the difference.
.PHONY: equiv-cdec_slice-fail
equiv-cdec_slice-fail: $(EQCHECK_BUILD)/cdec_slice/synth/netlist/cdec_slice.v
	mkdir -p $(EQCHECK_BUILD)/cdec_slice/fail
	sed -f tests/cases/netlist_wrong_gate.sed $< > $(EQCHECK_BUILD)/cdec_slice/fail/cdec_slice.v
	! cmp -s $< $(EQCHECK_BUILD)/cdec_slice/fail/cdec_slice.v
	. $(EQCHECK_BUILD)/vars.sh && $(prove) -top cdec_slice -netlist $(EQCHECK_BUILD)/cdec_slice/fail/cdec_slice.v \
	  -out $(EQCHECK_BUILD)/cdec_slice/fail/proof -sources "$(cdec_slice_RTL)" -clocks clk \
	  -hints $(EQCHECK_BUILD)/cdec_slice/synth/stages; \
	  status=$$?; test $$status -eq 1 || { echo "expected a difference, got exit $$status"; exit 1; }
	@echo "equiv-cdec_slice-fail: the changed gate was found"
