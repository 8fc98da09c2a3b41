# Release 1.1 testbench on release 1.0's RTL, included by eco.mk

ECO_BENCH_FAIL := $(ROOT)/build/eco_bench/fail

# the design's saturation run alone
saturation_runs = python3 -c 'import json, sys; design = json.load(sys.stdin); runs = [run for run in design["bench"]["plusargs"] if "+saturation" in run]; assert len(runs) == 1, "no single saturation run"; design["bench"]["plusargs"] = runs; json.dump(design, sys.stdout, indent=2)'

# The errors run with +saturation must fail on the wrapping counter, at the
# read held after drop 256, which gives 0 where 1.1 holds 255. Any other end,
# a build error or a crash among them, fails the target.
.PHONY: eco-bench-fail
eco-bench-fail:
	rm -rf $(ECO_BENCH_FAIL)
	mkdir -p $(ECO_BENCH_FAIL)/src
	cp -r rtl tb $(ECO_BENCH_FAIL)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_BENCH_FAIL)/src < eco/cdec_top_tb.patch

	# design and configuration on the copy, with the saturation run alone
	sed 's#build/eco/src/#build/eco_bench/fail/src/#' designs/cdec_top_eco.json \
	  | $(saturation_runs) \
	  > $(ECO_BENCH_FAIL)/design.json
	grep -q '"build/eco_bench/fail/src/rtl/cdec_ingress.sv"' $(ECO_BENCH_FAIL)/design.json
	sed 's#^design = .*#design = "build/eco_bench/fail/design.json"#; s#^name = .*#name = "cdec_top-eco-fail"#' \
	  signoff/cdec_top_eco.toml > $(ECO_BENCH_FAIL)/cdec_top_eco_fail.toml
	grep -q '^design = "build/eco_bench/fail/design.json"' $(ECO_BENCH_FAIL)/cdec_top_eco_fail.toml

	# the run must fail, with the design check passing
	signoff run $(ECO_BENCH_FAIL)/cdec_top_eco_fail.toml --only design,bench -j 4 \
	  --out $(ECO_BENCH_FAIL)/signoff > $(ECO_BENCH_FAIL)/signoff.out 2>&1; \
	  echo $$? > $(ECO_BENCH_FAIL)/signoff.status
	cat $(ECO_BENCH_FAIL)/signoff.out
	test "$$(cat $(ECO_BENCH_FAIL)/signoff.status)" = 1
	grep -q '^PASS  design' $(ECO_BENCH_FAIL)/signoff.out
	grep -q '^FAIL  bench' $(ECO_BENCH_FAIL)/signoff.out
	grep -h 'ERROR_COUNT\|^BENCH ' $(ECO_BENCH_FAIL)/signoff/bench/run.*saturation*.log
	grep -q '^BENCH FAIL: test=errors' $(ECO_BENCH_FAIL)/signoff/bench/run.*saturation*.log
	grep -q '^ERROR .*: ERROR_COUNT 0 with L2 held after drop 256 of [0-9]*, expected 255$$' \
	  $(ECO_BENCH_FAIL)/signoff/bench/run.*saturation*.log
	@echo "eco-bench-fail: the saturation run fails on release 1.0's RTL as it must"

# Mutants of the saturation term in the patched ingress, each one bit of the
# compare, its constant or the enable term. Every one must fail the errors run
# with +saturation on an ERROR_COUNT read.
ECO_BENCH_MUTANTS := $(ROOT)/build/eco_bench/saturation_mutants
SATURATION_MUTANTS := full_stuck_0 full_stuck_1 hold_inverted compare_inverted \
  constant_254 constant_253 constant_251 constant_247 constant_239 constant_223 constant_191 constant_127

.PHONY: eco-bench-mutants
eco-bench-mutants: $(ROOT)/build/eco/sources.done
	rm -rf $(ECO_BENCH_MUTANTS)
	mkdir -p $(ECO_BENCH_MUTANTS)
	for mutant in $(SATURATION_MUTANTS); do \
	  case $$mutant in \
	    full_stuck_0) edit="s/= error_count == 8'd255;/= 1'b0;/" ;; \
	    full_stuck_1) edit="s/= error_count == 8'd255;/= 1'b1;/" ;; \
	    hold_inverted) edit="s/ \&\& !error_count_full)/ \&\& error_count_full)/" ;; \
	    compare_inverted) edit="s/= error_count == 8'd255;/= error_count != 8'd255;/" ;; \
	    constant_*) edit="s/= error_count == 8'd255;/= error_count == 8'd$${mutant#constant_};/" ;; \
	  esac; \
	  work=$(ECO_BENCH_MUTANTS)/$$mutant; \
	  mkdir -p $$work/src; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$work/src/; \
	  sed -i "$$edit" $$work/src/rtl/cdec_ingress.sv; \
	  if cmp -s $(ECO_SRC)/rtl/cdec_ingress.sv $$work/src/rtl/cdec_ingress.sv; then \
	    echo "mutant $$mutant: the edit matched nothing"; exit 1; \
	  fi; \
	  sed "s#build/eco/src/#build/eco_bench/saturation_mutants/$$mutant/src/#" designs/cdec_top_eco.json \
	    | $(saturation_runs) > $$work/design.json || exit 1; \
	  sed "s#^design = .*#design = \"build/eco_bench/saturation_mutants/$$mutant/design.json\"#; s#^name = .*#name = \"cdec_top-eco-$$mutant\"#" \
	    signoff/cdec_top_eco.toml > $$work/config.toml; \
	  signoff run $$work/config.toml --only bench -j 4 --out $$work/signoff > $$work/signoff.out 2>&1; \
	  echo $$? > $$work/signoff.status; \
	  first=$$(grep -h -m 1 '^ERROR .*ERROR_COUNT' $$work/signoff/bench/run.*saturation*.log); \
	  if [ "$$(cat $$work/signoff.status)" = 1 ] && grep -q '^BENCH FAIL' $$work/signoff/bench/run.*saturation*.log \
	     && [ -n "$$first" ]; then \
	    echo "mutant $$mutant: caught, $$first" | tee -a $(ECO_BENCH_MUTANTS)/summary.txt; \
	  else \
	    echo "mutant $$mutant: not caught" | tee -a $(ECO_BENCH_MUTANTS)/summary.txt; \
	  fi; \
	done
	! grep -q 'not caught' $(ECO_BENCH_MUTANTS)/summary.txt
