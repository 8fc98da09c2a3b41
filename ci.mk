# Continuous integration, early sign-off and the whole sign-off, included by the Makefile

# the project's own checks
include $(ROOT)/tools/own_checks.mk
include $(ROOT)/checks.mk

SIGNOFF_OUT := $(ROOT)/build/signoff

# constraints and taps of each level before routing: the placed slice, and the
# top's synthesized netlist on the placed slice's views
.PHONY: early-cdec_slice early-cdec_top
early-cdec_slice: $(BUILD)/cdec_slice/place.done
	signoff run signoff/cdec_slice.toml --early $(call results,cdec_slice)/3_place.def \
	  --out $(SIGNOFF_OUT)/early_cdec_slice
early-cdec_top: $(BUILD)/cdec_top/synth.done
	signoff run signoff/cdec_top.toml --early $(call results,cdec_top)/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/early_cdec_top

# four-state run in which no control output is unknown after reset
.PHONY: reset-unknowns
reset-unknowns:
	sh tools/x_check.sh

# The test command. Each step runs even when an earlier one failed; the last
# line counts the steps that passed and failed.
CI_STEPS := model bench-slice bench-top cdec_slice-check equiv-cdec_slice-place \
  early-cdec_slice early-cdec_top scan-shift-cdec_slice reset-unknowns
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	BENCH_CHECKS=$(BENCH_CHECKS) scripts/ci_steps.sh $(CI_STEPS)

# The whole sign-off: every level from its sources to GDS, the sign-off command
# on the slice and then the top, one at a time, and the project's own checks.
# Each part runs even when an earlier one failed, and the last line counts them.
SIGNOFF_STEPS := cdec_slice-final cdec_top-final signoff-cdec_slice signoff-cdec_top \
  flat-timing-cdec_slice flat-timing-cdec_top cdec_slice-clock cdec_top-clock slvt-share \
  mbist-netlist scan-shift-cdec_slice scan-shift-cdec_top reset-unknowns \
  cdec_slice-check cdec_top-check
SIGNOFF_JOBS  ?= 8

.PHONY: signoff signoff-cdec_slice signoff-cdec_top
signoff:
	scripts/ci_steps.sh $(SIGNOFF_STEPS)
signoff-cdec_slice: $(BUILD)/cdec_slice/final.done
	signoff run signoff/cdec_slice.toml -j $(SIGNOFF_JOBS)
signoff-cdec_top: $(BUILD)/cdec_top/final.done
	signoff run signoff/cdec_top.toml -j $(SIGNOFF_JOBS)

# Hand-off views of each level for chip integration: GDS, LEF, Liberty for each
# corner, netlist, SPEF, DEF, the constraints of every mode and, once the scan
# shift run has traced them, the chain descriptions for test engineering
HANDOFF := $(ROOT)/build/handoff

.PHONY: handoff handoff-cdec_slice handoff-cdec_top
handoff: handoff-cdec_slice handoff-cdec_top

define handoff_level
handoff-$(1): $(2)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/sdc
	cd $(call results,$(1)) && cp 6_final.gds $(HANDOFF)/$(1)/$(1).gds && cp 6_final.v $(HANDOFF)/$(1)/$(1).v && \
	  cp 6_final.spef $(HANDOFF)/$(1)/$(1).spef && cp 6_final.def $(HANDOFF)/$(1)/$(1).def
	if [ -e $(call results,$(1))/$(1).lef ]; then cp $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_*.lib $(HANDOFF)/$(1)/; fi
	cp constraints/$(1)/*.sdc $(HANDOFF)/$(1)/sdc/
	if [ -d build/scan_shift/$(1) ]; then cp build/scan_shift/$(1)/chain*.tsv $(HANDOFF)/$(1)/; fi
	ls -l $(HANDOFF)/$(1)
endef
$(eval $(call handoff_level,cdec_slice,$(BUILD)/cdec_slice/abstract.done))
$(eval $(call handoff_level,cdec_top,$(BUILD)/cdec_top/final.done))
