# Continuous integration, early sign-off and the whole sign-off, included by the Makefile

# the project's own checks
include $(ROOT)/tools/own_checks.mk
include $(ROOT)/checks.mk
include $(ROOT)/spares.mk
include $(ROOT)/bench_saturation.mk
include $(ROOT)/bench_latency.mk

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

# The 1.2 GHz speed grade's configurations: the lock check where the lock folder is present,
# and their design descriptions, since a run that judges nothing fails.
.PHONY: lock-1200
lock-1200:
	signoff run signoff/cdec_slice_1200.toml --only lock,design --out $(SIGNOFF_OUT)/lock_cdec_slice_1200
	signoff run signoff/cdec_top_1200.toml --only lock,design --out $(SIGNOFF_OUT)/lock_cdec_top_1200

# four-state run in which no control output is unknown after reset
.PHONY: reset-unknowns
reset-unknowns:
	sh tools/x_check.sh

# The test command. Each step runs even when an earlier one failed; the last
# line counts the steps that passed and failed.
CI_STEPS := model unit-benches lock-1200 bench-slice bench-top cdec_slice-check equiv-cdec_slice-place \
  early-cdec_slice early-cdec_top scan-shift-cdec_slice reset-unknowns
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	BENCH_CHECKS=$(BENCH_CHECKS) scripts/ci_steps.sh $(CI_STEPS)

# A make target as a CI step in the background, and the step that waits for it
CI_BACKGROUND := $(ROOT)/build/ci/background
ci-start-%:
	rm -rf $(CI_BACKGROUND)/$*
	mkdir -p $(CI_BACKGROUND)/$*
	( $(MAKE) --no-print-directory $* > $(CI_BACKGROUND)/$*/step.log 2>&1; \
	  echo $$? > $(CI_BACKGROUND)/$*/status ) &

ci-wait-%:
	test -d $(CI_BACKGROUND)/$*
	while [ ! -e $(CI_BACKGROUND)/$*/status ]; do sleep 10; done
	cat $(CI_BACKGROUND)/$*/step.log
	test "$$(cat $(CI_BACKGROUND)/$*/status)" -eq 0

# The whole sign-off: every level from its sources to GDS, the sign-off command
# on the slice and then the top, one at a time, and the project's own checks,
# among them the timed simulation of the final netlists in the background.
# Each part runs even when an earlier one failed, and the last line counts
# them.
SIGNOFF_STEPS = cdec_slice-final cdec_top-final atpg-start signoff-cdec_slice signoff-cdec_top sdf-sim-start \
  flat-timing-cdec_slice flat-timing-cdec_top liberty-vs-flat cdec_slice-clock cdec_top-clock slvt-share \
  mbist-netlist mbist-netlist-wait scan-shift-cdec_slice scan-shift-cdec_top reset-unknowns \
  cdec_slice-check cdec_top-check spare-check-cdec_slice spare-check-cdec_top atpg-wait sdf-sim-wait
SIGNOFF_JOBS  ?= 8

.PHONY: signoff signoff-cdec_slice signoff-cdec_top
signoff:
	scripts/ci_steps.sh $(SIGNOFF_STEPS)
signoff-cdec_slice: $(BUILD)/cdec_slice/final.done
	signoff run signoff/cdec_slice.toml -j $(SIGNOFF_JOBS)
signoff-cdec_top: $(BUILD)/cdec_top/final.done
	signoff run signoff/cdec_top.toml -j $(SIGNOFF_JOBS)
