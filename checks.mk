# The project's own checks, included by the Makefile. The layout program runs only through tools/.

OWN_SIGNOFF_OUT ?= $(ROOT)/build/signoff
OWN_CHECKS      := $(ROOT)/build/own_checks

# SLVT share, the specification's limit in percent of the standard cells
SLVT_LIMIT := 25
slvt_share = python3 scripts/slvt_share.py --limit $(SLVT_LIMIT)

# each level's final netlist and the block flat
.PHONY: slvt-share slvt-share-cdec_slice slvt-share-fail
slvt-share:
	$(slvt_share) --netlist cdec_slice=$(OWN_SIGNOFF_OUT)/cdec_slice/layout/final.v \
	  --netlist cdec_top=$(OWN_SIGNOFF_OUT)/cdec_top/layout/final.v --flat cdec_top

slvt-share-cdec_slice:
	$(slvt_share) --netlist cdec_slice=$(OWN_SIGNOFF_OUT)/cdec_slice/layout/final.v

# The slice with every cell made SLVT must fail on its share.
slvt-share-fail:
	mkdir -p $(OWN_CHECKS)/slvt_share
	sed -f tests/cases/slvt_share_all_slvt.sed $(OWN_SIGNOFF_OUT)/cdec_slice/layout/final.v \
	  > $(OWN_CHECKS)/slvt_share/cdec_slice_case.v
	if $(slvt_share) --netlist cdec_slice=$(OWN_CHECKS)/slvt_share/cdec_slice_case.v \
	    > $(OWN_CHECKS)/slvt_share/case.log; then \
	  cat $(OWN_CHECKS)/slvt_share/case.log; echo "slvt_share: the case passed"; exit 1; \
	fi
	cat $(OWN_CHECKS)/slvt_share/case.log
	grep -q '^slvt_share cdec_slice: .*: FAIL$$' $(OWN_CHECKS)/slvt_share/case.log

# Stuck-at pattern generation on the capture cycle in test mode, with scan
# flops as pseudo ports, SRAM read data at 0 and scan_en held low. A second
# frame with scan_en high grades what the chain test itself detects.
ATPG_THREADS ?= 4
ATPG_OUT     := $(OWN_CHECKS)/atpg
ATPG_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_NETLIST_cdec_slice ?= $(OWN_SIGNOFF_OUT)/cdec_slice/layout/final.v
ATPG_NETLIST_cdec_top   ?= $(OWN_SIGNOFF_OUT)/cdec_top/layout/final.v
atpg_model = python3 scripts/atpg_model.py --liberty-dir $(ATPG_LIB) --macro-lib $(ATPG_LIB)/fakeram7_64x256.lib \
  --macro-lib $(ATPG_LIB)/fakeregfile_128x64.lib --scan-in scan_in --scan-out scan_out --clock clk
atpg_run = $(ATPG_OUT)/atpg --threads $(ATPG_THREADS) --hold scan_en=0 --hold rst_n=1 --chain-test scan_en

$(ATPG_OUT)/atpg: scripts/atpg.cpp
	mkdir -p $(ATPG_OUT)
	g++ -O2 -std=c++17 -pthread -o $@ $<

# Each run keeps its model, report, fault list and patterns, and reads its
# patterns back against the model before it passes.
.PHONY: atpg-cdec_slice atpg-cdec_top atpg-fail
atpg-cdec_slice: $(ATPG_OUT)/atpg
	rm -rf $(ATPG_OUT)/cdec_slice
	mkdir -p $(ATPG_OUT)/cdec_slice
	echo $(ATPG_NETLIST_cdec_slice) > $(ATPG_OUT)/cdec_slice/netlist.txt
	sha256sum $(ATPG_NETLIST_cdec_slice)
	$(atpg_model) --netlist $(ATPG_NETLIST_cdec_slice) --top cdec_slice --out $(ATPG_OUT)/cdec_slice/model.txt
	$(atpg_run) --hold test_mode=1 --model $(ATPG_OUT)/cdec_slice/model.txt --out $(ATPG_OUT)/cdec_slice \
	  > $(ATPG_OUT)/cdec_slice/atpg.log || { cat $(ATPG_OUT)/cdec_slice/atpg.log; exit 1; }
	cat $(ATPG_OUT)/cdec_slice/atpg.log
	$(ATPG_OUT)/atpg --hold scan_en=0 --hold rst_n=1 --hold test_mode=1 --model $(ATPG_OUT)/cdec_slice/model.txt \
	  --check $(ATPG_OUT)/cdec_slice/patterns.txt

# The top runs flat with its slices. test_mode is the TAP's register there,
# held at 1 as the TEST_MODE instruction leaves it (its flop's QN at 0), and
# trst_n is held high. The TAP's other flops hold unknown values, since tck
# is stopped, and the reset pipeline settles at its constant input.
# $(1): output folder, $(2): top netlist, $(3): slice netlist
ATPG_TOP_STATES := --state 'u_tap.test_mode$$_DFFE_PN0P_:QN=0'
define atpg_top
	rm -rf $(1)
	mkdir -p $(1)
	echo $(2) $(3) > $(1)/netlists.txt
	sha256sum $(2) $(3)
	$(atpg_model) --netlist $(2) --netlist $(3) --top cdec_top --clock tck $(ATPG_TOP_STATES) --out $(1)/model.txt
	$(atpg_run) --hold trst_n=1 --model $(1)/model.txt --out $(1) > $(1)/atpg.log || { cat $(1)/atpg.log; exit 1; }
	cat $(1)/atpg.log
	$(ATPG_OUT)/atpg --hold scan_en=0 --hold rst_n=1 --hold trst_n=1 --model $(1)/model.txt --check $(1)/patterns.txt
endef

atpg-cdec_top: $(ATPG_OUT)/atpg
	$(call atpg_top,$(ATPG_OUT)/cdec_top,$(ATPG_NETLIST_cdec_top),$(ATPG_NETLIST_cdec_slice))

# Both levels' stuck-at runs take most of an hour together, so make signoff
# starts them on the flow's final netlists once both levels are routed, beside
# the sign-off runs, and collects them at its end.
ATPG_BACKGROUND := $(ATPG_OUT)/background
.PHONY: atpg-start atpg-wait
atpg-start: $(BUILD)/cdec_slice/final.done $(BUILD)/cdec_top/final.done
	rm -rf $(ATPG_BACKGROUND)
	mkdir -p $(ATPG_BACKGROUND)
	( $(MAKE) --no-print-directory atpg-cdec_slice atpg-cdec_top ATPG_THREADS=6 \
	    ATPG_NETLIST_cdec_slice=$(call results,cdec_slice)/6_final.v \
	    ATPG_NETLIST_cdec_top=$(call results,cdec_top)/6_final.v \
	    > $(ATPG_BACKGROUND)/atpg.log 2>&1; echo $$? > $(ATPG_BACKGROUND)/status ) &

atpg-wait:
	test -d $(ATPG_BACKGROUND)
	while [ ! -e $(ATPG_BACKGROUND)/status ]; do sleep 30; done
	cat $(ATPG_BACKGROUND)/atpg.log
	test "$$(cat $(ATPG_BACKGROUND)/status)" -eq 0

# The slice's pattern set must fail against the slice with one gate changed.
atpg-fail: $(ATPG_OUT)/atpg
	test -s $(ATPG_OUT)/cdec_slice/patterns.txt
	mkdir -p $(ATPG_OUT)/fail
	sed -f tests/cases/atpg_changed_gate.sed $(ATPG_NETLIST_cdec_slice) > $(ATPG_OUT)/fail/cdec_slice.v
	test "$$(diff $(ATPG_NETLIST_cdec_slice) $(ATPG_OUT)/fail/cdec_slice.v | grep -c '^>')" -eq 1
	$(atpg_model) --netlist $(ATPG_OUT)/fail/cdec_slice.v --top cdec_slice --out $(ATPG_OUT)/fail/model.txt
	if $(ATPG_OUT)/atpg --hold scan_en=0 --hold rst_n=1 --hold test_mode=1 --model $(ATPG_OUT)/fail/model.txt \
	    --check $(ATPG_OUT)/cdec_slice/patterns.txt > $(ATPG_OUT)/fail/check.log; then \
	  cat $(ATPG_OUT)/fail/check.log; echo "atpg: the changed gate passed"; exit 1; \
	fi
	cat $(ATPG_OUT)/fail/check.log
	grep -q '^atpg check: FAIL$$' $(ATPG_OUT)/fail/check.log

# Slice Liberty views against flat timing at the top's slice boundary, every
# mode. No boundary pin may read more than LIBERTY_BOUND ps more optimistically
# by the views than flat, setup at SS and hold at FF (runs/liberty_vs_flat.rst).
LIBERTY_BOUND ?= 5
LIBERTY_VIEWS ?= $(BUILD)/cdec_slice/results/asap7/cdec_slice/base
liberty_vs_flat = $(own_check) SIGNOFF_OUT=$(OWN_SIGNOFF_OUT) VIEWS=$(LIBERTY_VIEWS) BOUND=$(LIBERTY_BOUND) \
  tools/liberty_vs_flat.sh

.PHONY: liberty-vs-flat liberty-vs-flat-fail
liberty-vs-flat:
	$(liberty_vs_flat)

# Views with one input's setup arc set early must fail the bound.
liberty-vs-flat-fail:
	$(liberty_vs_flat) tests/cases/liberty_view_setup_arc.sed

# The top's testbench expects IDCODE 0x3CDEC001, and on release 2.0's RTL
# (commit 75f0669, taken from the repository's history) its tap run must fail
# at the first IDCODE read. Any other end, a missing commit, a build error or
# a crash among them, fails the target.
IDCODE_FAIL := build/bench_idcode_fail
IDCODE_FAIL_RTL := 75f0669
idcode_fail_design = python3 -c 'import json, sys; prefix = sys.argv[1]; \
  design = json.load(open("designs/cdec_top.json")); \
  design["files"] = [prefix + name for name in design["files"]]; \
  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
  runs = [run for run in design["bench"]["plusargs"] if run == "+test=tap"]; \
  assert len(runs) == 1, "no single tap run"; \
  design["bench"]["plusargs"] = runs; json.dump(design, sys.stdout, indent=2)' $(1)

.PHONY: bench-idcode-fail
bench-idcode-fail:
	rm -rf $(ROOT)/$(IDCODE_FAIL)
	mkdir -p $(ROOT)/$(IDCODE_FAIL)/src
	git archive --format=tar $(IDCODE_FAIL_RTL) rtl | tar -x -C $(ROOT)/$(IDCODE_FAIL)/src
	cp -r tb $(ROOT)/$(IDCODE_FAIL)/src/
	grep -q "IDCODE_VALUE = 32'h1CDE_C001" $(ROOT)/$(IDCODE_FAIL)/src/rtl/cdec_tap.sv
	grep -q "IDCODE = 32'h3CDEC001" $(ROOT)/$(IDCODE_FAIL)/src/tb/cdec_top_tb.sv
	$(call idcode_fail_design,$(IDCODE_FAIL)/src/) > $(ROOT)/$(IDCODE_FAIL)/design.json
	sed "s#^design = .*#name = \"cdec_top-idcode-fail\"\ndesign = \"$(IDCODE_FAIL)/design.json\"#" \
	  signoff/cdec_top.toml > $(ROOT)/$(IDCODE_FAIL)/config.toml
	grep -q '^design = "$(IDCODE_FAIL)/design.json"' $(ROOT)/$(IDCODE_FAIL)/config.toml
	signoff run $(IDCODE_FAIL)/config.toml --only design,bench -j 4 \
	  --out $(IDCODE_FAIL)/signoff > $(ROOT)/$(IDCODE_FAIL)/signoff.out 2>&1; \
	  echo $$? > $(ROOT)/$(IDCODE_FAIL)/signoff.status
	cat $(ROOT)/$(IDCODE_FAIL)/signoff.out
	test "$$(cat $(ROOT)/$(IDCODE_FAIL)/signoff.status)" = 1
	grep -q '^PASS  design' $(ROOT)/$(IDCODE_FAIL)/signoff.out
	grep -q '^FAIL  bench' $(ROOT)/$(IDCODE_FAIL)/signoff.out
	grep -h 'IDCODE\|^BENCH ' $(ROOT)/$(IDCODE_FAIL)/signoff/bench/run.*.log | head -5
	grep -q '^BENCH FAIL: test=tap' $(ROOT)/$(IDCODE_FAIL)/signoff/bench/run.*.log
	grep -q 'IDCODE 1cdec001 read after power-up, not 3cdec001' $(ROOT)/$(IDCODE_FAIL)/signoff/bench/run.*.log
	@echo "bench-idcode-fail: the testbench fails on release 2.0's RTL as it must"

# The bench runs that hold back_to_back, input_gap and tms_power_up must fail
# on the RTL of two earlier commits. On 975b65d, from before the list load's
# late end and the result copy's reset by tms were mended, back_to_back fails
# at an idle cycle on rop0 before slice 0's third tile, input_gap at one before
# rop0's tile 5 (tile 20 on L2), and tms_power_up at a non-zero MBIST_RESULT.
# On 4ade219, whose gather waits after idle but whose late load still costs
# two cycles after a one-cycle gap in L2, input_gap fails at two idle cycles
# before rop0's tile 5, while back_to_back and tms_power_up pass. The run
# holds back_to_back ahead of input_gap, so a first error in input_gap shows
# that back_to_back passed. Any other end, a missing commit, a build error or
# a crash among them, fails the target.
REVIEW_FAIL ?= build/bench_review_fail
REVIEW_FAIL_RTL := 975b65d
GAP_FAIL_RTL := 4ade219
review_fail_design = python3 -c 'import json, sys; prefix = sys.argv[1]; \
  design = json.load(open("designs/cdec_top.json")); \
  design["files"] = [prefix + name for name in design["files"]]; \
  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
  tests = lambda run: run.split()[0].removeprefix("+test=").split(","); \
  runs = [run for run in design["bench"]["plusargs"] if {"back_to_back", "input_gap", "tms_power_up"} & set(tests(run))]; \
  assert len(runs) == 2, "no two runs that hold back_to_back, input_gap and tms_power_up"; \
  design["bench"]["plusargs"] = runs; json.dump(design, sys.stdout, indent=2)' $(1)

# The bench checks on the RTL of commit $(2) under $(1), whose design, bench
# and exit status the caller then checks
define review_fail_run
	rm -rf $(ROOT)/$(1)
	mkdir -p $(ROOT)/$(1)/src
	git rev-parse -q --verify '$(2)^{commit}' > /dev/null
	git archive --format=tar $(2) rtl | tar -x -C $(ROOT)/$(1)/src
	test -s $(ROOT)/$(1)/src/rtl/cdec_top.sv
	cp -r tb $(ROOT)/$(1)/src/
	! diff -rq rtl $(ROOT)/$(1)/src/rtl > /dev/null
	$(call review_fail_design,$(1)/src/) > $(ROOT)/$(1)/design.json
	sed "s#^design = .*#name = \"cdec_top-review-fail-$(2)\"\ndesign = \"$(1)/design.json\"#" \
	  signoff/cdec_top.toml > $(ROOT)/$(1)/config.toml
	grep -q '^design = "$(1)/design.json"' $(ROOT)/$(1)/config.toml
	signoff run $(1)/config.toml --only design,bench -j 4 \
	  --out $(1)/signoff > $(ROOT)/$(1)/signoff.out 2>&1; \
	  echo $$? > $(ROOT)/$(1)/signoff.status
	cat $(ROOT)/$(1)/signoff.out
	test "$$(cat $(ROOT)/$(1)/signoff.status)" = 1
	grep -q '^PASS  design' $(ROOT)/$(1)/signoff.out
	grep -q '^FAIL  bench' $(ROOT)/$(1)/signoff.out
	grep -h '^ERROR \|^BENCH ' $(ROOT)/$(1)/signoff/bench/run.*.log | head -20
endef

.PHONY: bench-review-fail
bench-review-fail:
	$(call review_fail_run,$(REVIEW_FAIL)/$(REVIEW_FAIL_RTL),$(REVIEW_FAIL_RTL))
	grep -q '^BENCH FAIL: test=back_to_back, [0-9]* errors, first: .*: rop0 case back_to_back_3: 1 idle cycle with rop0_ready high before tile 2 beat 0$$' \
	  $(ROOT)/$(REVIEW_FAIL)/$(REVIEW_FAIL_RTL)/signoff/bench/run.*back_to_back*.log
	grep -q '^ERROR .*: rop0 case input_gap_3 with beat 129 idle: 1 idle cycle with rop0_ready high before tile 5 beat 0$$' \
	  $(ROOT)/$(REVIEW_FAIL)/$(REVIEW_FAIL_RTL)/signoff/bench/run.*input_gap*.log
	grep -q '^BENCH FAIL: test=tms_power_up, [0-9]* errors, first: .*: MBIST_RESULT reads [0-9a-f]* after a TAP reset by tms alone, not 0$$' \
	  $(ROOT)/$(REVIEW_FAIL)/$(REVIEW_FAIL_RTL)/signoff/bench/run.*tms_power_up*.log
	$(call review_fail_run,$(REVIEW_FAIL)/$(GAP_FAIL_RTL),$(GAP_FAIL_RTL))
	grep -q '^BENCH FAIL: test=input_gap, [0-9]* errors, first: .*: rop0 case input_gap_3 with beat 129 idle: 2 idle cycles with rop0_ready high before tile 5 beat 0$$' \
	  $(ROOT)/$(REVIEW_FAIL)/$(GAP_FAIL_RTL)/signoff/bench/run.*back_to_back,input_gap*.log
	grep -q '^BENCH PASS$$' $(ROOT)/$(REVIEW_FAIL)/$(GAP_FAIL_RTL)/signoff/bench/run.*tms_power_up*.log
	test "$$(grep -c '^ *fail ' $(ROOT)/$(REVIEW_FAIL)/$(GAP_FAIL_RTL)/signoff.out)" = 1
	@echo "bench-review-fail: the runs fail on the RTL of $(REVIEW_FAIL_RTL) and $(GAP_FAIL_RTL) as they must"
