# Release 1.1 testbench on release 1.0's RTL, included by eco.mk

ECO_BENCH_FAIL := $(ROOT)/build/eco_bench/fail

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
	  | python3 -c 'import json, sys; design = json.load(sys.stdin); \
	    runs = [run for run in design["bench"]["plusargs"] if "+saturation" in run]; \
	    assert len(runs) == 1, "no single saturation run"; \
	    design["bench"]["plusargs"] = runs; json.dump(design, sys.stdout, indent=2)' \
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
