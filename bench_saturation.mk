# The errors run with +saturation on broken copies of the ingress, included by ci.mk

SATURATION_OUT ?= build/bench_saturation

# The top's design on a copy under $(1), with the saturation run alone
saturation_design = python3 -c 'import json, sys; prefix = sys.argv[1]; \
  design = json.load(open("designs/cdec_top.json")); \
  design["files"] = [prefix + name for name in design["files"]]; \
  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
  runs = [run for run in design["bench"]["plusargs"] if "+saturation" in run]; \
  assert len(runs) == 1, "no single saturation run"; \
  design["bench"]["plusargs"] = runs; json.dump(design, sys.stdout, indent=2)' $(1)

# Its sign-off configuration, named $(2), for the design file $(1)
saturation_config = sed "s\#^design = .*\#name = \"$(2)\"\ndesign = \"$(1)\"\#" signoff/cdec_top.toml

# The errors run with +saturation must fail on the wrapping counter
# (tests/cases/error_count_wraps.patch), at the read held after drop 256, which
# gives 0 where the design holds 255. Any other end, a build error or a crash
# among them, fails the target.
saturation_fail = $(SATURATION_OUT)/fail

.PHONY: bench-saturation-fail
bench-saturation-fail:
	rm -rf $(ROOT)/$(saturation_fail)
	mkdir -p $(ROOT)/$(saturation_fail)/src
	cp -r rtl tb $(ROOT)/$(saturation_fail)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(ROOT)/$(saturation_fail)/src < tests/cases/error_count_wraps.patch

	# design and configuration on the copy
	$(call saturation_design,$(saturation_fail)/src/) > $(ROOT)/$(saturation_fail)/design.json
	grep -q '"$(saturation_fail)/src/rtl/cdec_ingress.sv"' $(ROOT)/$(saturation_fail)/design.json
	$(call saturation_config,$(saturation_fail)/design.json,cdec_top-saturation-fail) \
	  > $(ROOT)/$(saturation_fail)/config.toml
	grep -q '^design = "$(saturation_fail)/design.json"' $(ROOT)/$(saturation_fail)/config.toml

	# the run must fail, with the design check passing
	signoff run $(saturation_fail)/config.toml --only design,bench -j 4 \
	  --out $(saturation_fail)/signoff > $(ROOT)/$(saturation_fail)/signoff.out 2>&1; \
	  echo $$? > $(ROOT)/$(saturation_fail)/signoff.status
	cat $(ROOT)/$(saturation_fail)/signoff.out
	test "$$(cat $(ROOT)/$(saturation_fail)/signoff.status)" = 1
	grep -q '^PASS  design' $(ROOT)/$(saturation_fail)/signoff.out
	grep -q '^FAIL  bench' $(ROOT)/$(saturation_fail)/signoff.out
	grep -h 'ERROR_COUNT\|^BENCH ' $(ROOT)/$(saturation_fail)/signoff/bench/run.*saturation*.log
	grep -q '^BENCH FAIL: test=errors' $(ROOT)/$(saturation_fail)/signoff/bench/run.*saturation*.log
	grep -q '^ERROR .*: ERROR_COUNT 0 with L2 held after drop 256 of [0-9]*, expected 255$$' \
	  $(ROOT)/$(saturation_fail)/signoff/bench/run.*saturation*.log
	@echo "bench-saturation-fail: the saturation run fails on the wrapping counter as it must"

# Mutants of the hold term, each one bit of the compare, its constant or the
# enable term. Every one must fail the errors run with +saturation on an
# ERROR_COUNT read.
saturation_mutants = $(SATURATION_OUT)/mutants
SATURATION_MUTANTS := full_stuck_0 full_stuck_1 hold_inverted compare_inverted \
  constant_254 constant_253 constant_251 constant_247 constant_239 constant_223 constant_191 constant_127

.PHONY: bench-saturation-mutants
bench-saturation-mutants:
	rm -rf $(ROOT)/$(saturation_mutants)
	mkdir -p $(ROOT)/$(saturation_mutants)
	for mutant in $(SATURATION_MUTANTS); do \
	  case $$mutant in \
	    full_stuck_0) edit="s/= error_count == 8'd255;/= 1'b0;/" ;; \
	    full_stuck_1) edit="s/= error_count == 8'd255;/= 1'b1;/" ;; \
	    hold_inverted) edit="s/ \&\& !error_count_full)/ \&\& error_count_full)/" ;; \
	    compare_inverted) edit="s/= error_count == 8'd255;/= error_count != 8'd255;/" ;; \
	    constant_*) edit="s/= error_count == 8'd255;/= error_count == 8'd$${mutant#constant_};/" ;; \
	  esac; \
	  work=$(saturation_mutants)/$$mutant; \
	  mkdir -p $(ROOT)/$$work/src; \
	  cp -r rtl tb $(ROOT)/$$work/src/; \
	  sed -i "$$edit" $(ROOT)/$$work/src/rtl/cdec_ingress.sv; \
	  if cmp -s rtl/cdec_ingress.sv $(ROOT)/$$work/src/rtl/cdec_ingress.sv; then \
	    echo "mutant $$mutant: the edit matched nothing"; exit 1; \
	  fi; \
	  $(call saturation_design,$$work/src/) > $(ROOT)/$$work/design.json || exit 1; \
	  $(call saturation_config,$$work/design.json,cdec_top-saturation-$$mutant) > $(ROOT)/$$work/config.toml; \
	  signoff run $$work/config.toml --only bench -j 4 --out $$work/signoff > $(ROOT)/$$work/signoff.out 2>&1; \
	  echo $$? > $(ROOT)/$$work/signoff.status; \
	  first=$$(grep -h -m 1 '^ERROR .*ERROR_COUNT' $(ROOT)/$$work/signoff/bench/run.*saturation*.log); \
	  if [ "$$(cat $(ROOT)/$$work/signoff.status)" = 1 ] \
	     && grep -q '^BENCH FAIL' $(ROOT)/$$work/signoff/bench/run.*saturation*.log && [ -n "$$first" ]; then \
	    echo "mutant $$mutant: caught, $$first" | tee -a $(ROOT)/$(saturation_mutants)/summary.txt; \
	  else \
	    echo "mutant $$mutant: not caught" | tee -a $(ROOT)/$(saturation_mutants)/summary.txt; \
	  fi; \
	done
	test "$$(grep -c ': caught, ' $(ROOT)/$(saturation_mutants)/summary.txt)" = $(words $(SATURATION_MUTANTS))
