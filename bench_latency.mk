# The top's testbench on copies of rtl/ with a stage added or a fault put in, included by ci.mk

BENCH_LATENCY_OUT ?= build/bench_latency

# The top's design on the copy under $(1), with the bench run $(2) alone (every run when
# empty) and clk at $(3) ns (the design's period when empty)
latency_design = python3 -c 'import json, sys; prefix, run, period = sys.argv[1:4]; \
  design = json.load(open("designs/cdec_top.json")); \
  design["files"] = [prefix + name for name in design["files"]]; \
  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
  runs = [item for item in design["bench"]["plusargs"] if run in ("", item)]; \
  assert runs, "no bench run " + run; \
  design["bench"]["plusargs"] = runs; \
  clock = design["clocks"][0]; \
  assert clock["port"] == "clk", "the first clock is not clk"; \
  clock["period_ns"] = float(period) if period else clock["period_ns"]; \
  json.dump(design, sys.stdout, indent=2)' $(1) '$(2)' '$(3)'

# Copy of rtl/ and tb/ under $(1) with the patch $(2), its design and configuration for the
# run $(3) at $(4) ns, and the bench checks on it, whose exit status goes to signoff.status
define latency_run
	rm -rf $(ROOT)/$(1)
	mkdir -p $(ROOT)/$(1)/src
	cp -r rtl tb $(ROOT)/$(1)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(ROOT)/$(1)/src < $(2)
	! diff -rq rtl $(ROOT)/$(1)/src/rtl > /dev/null
	$(call latency_design,$(1)/src/,$(3),$(4)) > $(ROOT)/$(1)/design.json
	grep -q '"$(1)/src/rtl/cdec_top.sv"' $(ROOT)/$(1)/design.json
	sed "s#^design = .*#name = \"cdec_top-$(notdir $(1))\"\ndesign = \"$(1)/design.json\"#" \
	  signoff/cdec_top.toml > $(ROOT)/$(1)/config.toml
	grep -q '^design = "$(1)/design.json"' $(ROOT)/$(1)/config.toml
	signoff run $(1)/config.toml --only design,bench -j 4 \
	  --out $(1)/signoff > $(ROOT)/$(1)/signoff.out 2>&1; \
	  echo $$? > $(ROOT)/$(1)/signoff.status
	cat $(ROOT)/$(1)/signoff.out
endef

# Added stages
#
# A register stage on the slice's output, one on the top's output pipeline and one on
# dispatch's beat bus, each with its handshake kept, move no port promise. Every bench run
# must pass on each copy, with clk at the base product's period and at the 1.2 GHz grade's.
LATENCY_STAGES  := slice_output_stage top_output_stage dispatch_stage
LATENCY_PERIODS := 0.943 0.833
latency_stage_runs := $(foreach stage,$(LATENCY_STAGES),$(addprefix bench-added-stage-$(stage)-,$(LATENCY_PERIODS)))

.PHONY: bench-added-stages $(latency_stage_runs)
bench-added-stages:
	for run in $(latency_stage_runs); do $(MAKE) --no-print-directory $$run || exit 1; done

$(latency_stage_runs): bench-added-stage-%:
	$(call latency_run,$(BENCH_LATENCY_OUT)/$*,tests/cases/$(word 1,$(subst -, ,$*)).patch,,$(word 2,$(subst -, ,$*)))
	test "$$(cat $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.status)" = 0
	grep -q '^PASS  design' $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.out
	grep -q '^PASS  bench' $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.out
	grep -q "^SIGNOFF PARTIAL cdec_top-$*" $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.out
	@echo "bench-added-stage-$*: every bench run passes on the copy as it must"

# Faults
#
# Each patch breaks one promise at the ports, and the bench run named below must fail on it
# with the first error given. Any other end, a build error or a crash among them, fails the
# target.
LATENCY_FAILS := mbist_done_late mbist_start_on_zero mbist_start_level slice_output_stage_half_rate \
  slice_output_stage_drops_beats dispatch_stage_short_holdoff

latency_fail_run_mbist_done_late := +test=mbist
latency_fail_error_mbist_done_late := MBIST_RESULT reads not done 90 tck cycles after Update-DR of MBIST_START
latency_fail_run_mbist_start_on_zero := +test=mbist
latency_fail_error_mbist_start_on_zero := MBIST_RESULT reads done after MBIST_START with 0
latency_fail_run_mbist_start_level := +test=mbist
latency_fail_error_mbist_start_level := MBIST_RESULT reads done after core reset
latency_fail_run_slice_output_stage_half_rate := +test=config
latency_fail_error_slice_output_stage_half_rate := configuration packets slow the block to 16.00 cycles per tile
latency_fail_run_slice_output_stage_drops_beats := +test=backpressure
latency_fail_error_slice_output_stage_drops_beats := case workload tile
latency_fail_run_dispatch_stage_short_holdoff := +test=random
latency_fail_error_dispatch_stage_short_holdoff := case single_beat tile

latency_fail_runs := $(addprefix bench-latency-fail-,$(LATENCY_FAILS))

.PHONY: bench-latency-fails $(latency_fail_runs)
bench-latency-fails:
	for run in $(latency_fail_runs); do $(MAKE) --no-print-directory $$run || exit 1; done

$(latency_fail_runs): bench-latency-fail-%:
	$(call latency_run,$(BENCH_LATENCY_OUT)/$*,tests/cases/$*.patch,$(latency_fail_run_$*),)
	test "$$(cat $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.status)" = 1
	grep -q '^PASS  design' $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.out
	grep -q '^FAIL  bench' $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff.out
	grep -h -m 1 '^ERROR ' $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff/bench/run.*.log
	grep -q '^BENCH FAIL: test=$(patsubst +test=%,%,$(latency_fail_run_$*)),' \
	  $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff/bench/run.*.log
	grep -h -m 1 '^ERROR ' $(ROOT)/$(BENCH_LATENCY_OUT)/$*/signoff/bench/run.*.log \
	  | grep -q -F '$(latency_fail_error_$*)'
	@echo "bench-latency-fail-$*: the $(latency_fail_run_$*) run fails on the copy as it must"
