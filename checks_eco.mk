# The project's own checks on the ECO'd top, included by eco.mk
#
# The ECO'd top is checked with the slice of the release that it changes,
# whose files stand in the same build. Every folder below can be set on the
# command line to check other views.

ECO_RESULTS     ?= $(BUILD)/cdec_top_eco/results/asap7/cdec_top/base
ECO_OBJECTS     ?= $(BUILD)/cdec_top_eco/objects/asap7/cdec_top/base
ECO_REPORTS     ?= $(BUILD)/cdec_top_eco/reports/asap7/cdec_top/base
ECO_SIGNOFF     ?= $(OWN_SIGNOFF_OUT)/cdec_top-eco
RELEASE_FLOW    ?= $(BUILD)
RELEASE_SIGNOFF ?= $(OWN_SIGNOFF_OUT)

# the slice, and the top's chain report and placed DEF that the ECO keeps
eco_slice_results = $(RELEASE_FLOW)/cdec_slice/results/asap7/cdec_slice/base
eco_slice_objects = $(RELEASE_FLOW)/cdec_slice/objects/asap7/cdec_slice/base
eco_slice_chains  = $(RELEASE_FLOW)/cdec_slice/reports/asap7/cdec_slice/base/scan_chains.tsv
eco_slice_signoff = $(RELEASE_SIGNOFF)/cdec_slice
ECO_TOP_CHAINS   ?= $(RELEASE_FLOW)/cdec_top/reports/asap7/cdec_top/base/scan_chains.tsv
ECO_TOP_PLACED   ?= $(RELEASE_FLOW)/cdec_top/results/asap7/cdec_top/base/3_place.def
ECO_SLICE_DB     ?= $(eco_slice_results)/6_final.odb
ECO_SPARES_USED  ?= $(ECO_REPORTS)/7_eco_spares_used.tsv

# A target stops on its first missing or empty input, before it runs. The
# patched RTL and testbench copies come from make eco-sources, which the ECO
# stage runs first.
eco_inputs = for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
eco_testbench = $(ECO_SRC)/tb/$(1)_tb.sv

# In the order they run after the ECO's own sign-off run. The stuck-at run
# starts once the ECO'd top is routed (atpg-eco-start) and is collected last.
ECO_CHECK_STEPS := flat-timing-cdec_top-eco cdec_top-eco-clock slvt-share-eco liberty-vs-flat-eco \
  mbist-netlist-eco mbist-netlist-wait-eco scan-shift-cdec_top-eco reset-unknowns-eco cdec_top-eco-check \
  spare-check-cdec_top-eco

.PHONY: $(ECO_CHECK_STEPS) cdec_top-eco-check-fail mbist-netlist-wait-eco-fail liberty-vs-flat-eco-fail

# flat timing in every mode at SS and FF, from the sign-off runs
flat-timing-cdec_top-eco:
	$(own_check) CHECK_LABEL=cdec_top-eco SLICE_SIGNOFF=$(eco_slice_signoff) TOP_SIGNOFF=$(ECO_SIGNOFF) \
	  tools/flat_timing.sh cdec_top

# flat clock at both corners, with the limits of make cdec_top-clock
eco_clock_out = $(OWN_CHECKS)/clock/cdec_top-eco
cdec_top-eco-clock:
	$(call eco_inputs,$(ECO_OBJECTS)/vars.tcl $(ECO_RESULTS)/7_eco.v $(ECO_RESULTS)/7_eco.spef \
	  $(eco_slice_objects)/vars.tcl $(eco_slice_results)/6_final.v $(eco_slice_results)/6_final.spef)
	mkdir -p $(eco_clock_out)
	for corner in slow fast; do \
	  FLAT_TOP_VARS=$(ECO_OBJECTS)/vars.tcl FLAT_SLICE_VARS=$(eco_slice_objects)/vars.tcl \
	    FLAT_TOP_DIR=$(ECO_RESULTS) FLAT_TOP_NETLIST=$(ECO_RESULTS)/7_eco.v FLAT_TOP_SPEF=$(ECO_RESULTS)/7_eco.spef \
	    FLAT_SLICE_DIR=$(eco_slice_results) FLAT_CORNER=$$corner FLAT_LIMITS="$(cdec_top_clock_limits)" \
	    openroad -exit -no_init -threads $(OWN_CHECK_THREADS) scripts/flat_clock.tcl \
	    > $(eco_clock_out)/clock_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(trunk|flop|latch|sram|slice|corner|FAIL|PASS)' $(eco_clock_out)/clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# SLVT share of the ECO'd top, its own cells and flat with the slice
slvt-share-eco:
	$(slvt_share) --netlist cdec_slice=$(eco_slice_signoff)/layout/final.v \
	  --netlist cdec_top=$(ECO_SIGNOFF)/layout/final.v --flat cdec_top

# The slice's Liberty views against the ECO'd top read flat. The script reads
# both levels' sign-off runs from one folder, so the ECO's run stands there
# under the top's name.
eco_liberty_signoff = $(OWN_CHECKS)/liberty_compare/eco_signoff
eco_liberty_vs_flat = $(call eco_inputs,$(ECO_SIGNOFF)/layout/final.v $(eco_slice_signoff)/layout/final.v) && \
  rm -rf $(eco_liberty_signoff) && mkdir -p $(eco_liberty_signoff) && \
  ln -s $(ECO_SIGNOFF) $(eco_liberty_signoff)/cdec_top && ln -s $(eco_slice_signoff) $(eco_liberty_signoff)/cdec_slice && \
  $(own_check) SIGNOFF_OUT=$(eco_liberty_signoff) VIEWS=$(eco_slice_results) BOUND=$(LIBERTY_BOUND)
liberty-vs-flat-eco:
	$(eco_liberty_vs_flat) OUT=$(OWN_CHECKS)/liberty_compare/liberty_vs_flat-eco tools/liberty_vs_flat.sh

# Views with one input's setup arc set early must fail the bound.
liberty-vs-flat-eco-fail:
	$(eco_liberty_vs_flat) OUT=$(OWN_CHECKS)/liberty_compare/liberty_vs_flat-eco-case \
	  tools/liberty_vs_flat.sh tests/cases/liberty_view_setup_arc.sed

# MBIST over the TAP with the signatures, clean and with one macro stuck
eco_mbist = $(own_check) CHECK_LABEL=eco SLICE_SIGNOFF=$(eco_slice_signoff) TOP_SIGNOFF=$(ECO_SIGNOFF) \
  TESTBENCH=$(call eco_testbench,mbist_netlist) tools/mbist_netlist.sh routed
mbist-netlist-eco:
	$(call eco_inputs,$(call eco_testbench,mbist_netlist))
	$(eco_mbist)

# The first Capture-DR that reads done, a core reset in the middle of a run
# and a run in test mode
mbist-netlist-wait-eco:
	$(call eco_inputs,$(call eco_testbench,mbist_netlist))
	$(eco_mbist) wait

# Done expected one tck edge early must fail, as must a run without its core
# reset and one with test_mode left at 0.
mbist-netlist-wait-eco-fail:
	$(call eco_inputs,$(call eco_testbench,mbist_netlist))
	$(eco_mbist) wait tests/cases/mbist_done_edge_early.txt

# Scan shift through all 16 chains of the ECO's database. The chains are
# traced against the routed top's chain reports, because the ECO must leave
# every chain as it was stitched.
scan-shift-cdec_top-eco:
	$(call eco_inputs,$(ECO_RESULTS)/7_eco.odb $(ECO_TOP_CHAINS) $(ECO_SLICE_DB) $(eco_slice_chains) \
	  $(call eco_testbench,scan_shift))
	CHECK_LABEL=cdec_top-eco OUT=$(OWN_CHECKS)/scan_shift/cdec_top-eco TOP_DB=$(ECO_RESULTS)/7_eco.odb \
	  TOP_CHAINS=$(ECO_TOP_CHAINS) SLICE_DB=$(ECO_SLICE_DB) SLICE_CHAINS=$(eco_slice_chains) \
	  TESTBENCH=$(call eco_testbench,scan_shift) $(scan_shift) cdec_top

# The four-state reset run is an RTL check, so the ECO's form runs on the
# patched RTL and testbench copy. The ECO'd netlist is held to that RTL by
# the ECO sign-off's equivalence check.
reset-unknowns-eco:
	$(call eco_inputs,$(ECO_SRC)/rtl/cdec_tap.sv $(call eco_testbench,x_check))
	! cmp -s rtl/cdec_tap.sv $(ECO_SRC)/rtl/cdec_tap.sv || { echo "$@: $(ECO_SRC)/rtl/cdec_tap.sv is not patched"; exit 1; }
	OUT=$(OWN_CHECKS)/x_check_eco CHECK_RTL=$(ECO_SRC)/rtl TESTBENCH=$(call eco_testbench,x_check) sh tools/x_check.sh

# Floorplan and scan check on the ECO's DEF, read as a routed DEF
eco_check = CHECK_LEVEL=cdec_top CHECK_ROUTED=1 CHECK_DEF=$(ECO_RESULTS)/7_eco.def CHECK_VARS=$(ECO_OBJECTS)/vars.tcl
cdec_top-eco-check:
	$(call eco_inputs,$(ECO_RESULTS)/7_eco.def $(ECO_OBJECTS)/vars.tcl $(eco_slice_chains))
	$(eco_check) CHECK_PARTITION_CHAINS=$(eco_slice_chains) openroad -exit -no_init scripts/check_floorplan.tcl

# The routed reading must fail on the slice's chain report with its latches removed.
eco_check_case = $(OWN_CHECKS)/floorplan_case_eco
cdec_top-eco-check-fail:
	$(call eco_inputs,$(ECO_RESULTS)/7_eco.def $(ECO_OBJECTS)/vars.tcl $(eco_slice_chains))
	mkdir -p $(eco_check_case)
	sed -f tests/cases/slice_chains_without_lockups.sed $(eco_slice_chains) > $(eco_check_case)/slice_chains.tsv
	if $(eco_check) CHECK_PARTITION_CHAINS=$(eco_check_case)/slice_chains.tsv \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(eco_check_case)/check.log 2>&1; then \
	  echo "check_floorplan: the case passed"; exit 1; \
	fi
	grep -c 'leaves u_slice. without a lockup latch' $(eco_check_case)/check.log

# Stuck-at patterns of the ECO'd top, flat with the slice, read back against
# their model. Its output folder is its own, beside release 2.0's runs.
ATPG_NETLIST_cdec_top_eco ?= $(ECO_SIGNOFF)/layout/final.v
ATPG_NETLIST_eco_slice    ?= $(eco_slice_signoff)/layout/final.v
ATPG_ECO_OUT := $(ATPG_OUT)/cdec_top-eco
.PHONY: atpg-cdec_top-eco atpg-eco-start atpg-eco-wait atpg-cdec_top-eco-fail
atpg-cdec_top-eco: $(ATPG_OUT)/atpg
	$(call eco_inputs,$(ATPG_NETLIST_cdec_top_eco) $(ATPG_NETLIST_eco_slice))
	$(call atpg_top,$(ATPG_ECO_OUT),$(ATPG_NETLIST_cdec_top_eco),$(ATPG_NETLIST_eco_slice))

# The run takes most of an hour, so make signoff starts it on the ECO stage's
# netlist as soon as the stage ends, beside the ECO's sign-off run. An earlier
# run's result is removed first, so that a start that fails is not collected
# as a pass.
ATPG_ECO_BACKGROUND := $(ATPG_OUT)/background-eco
atpg-eco-start:
	rm -rf $(ATPG_ECO_BACKGROUND)
	$(call eco_inputs,$(ECO_RESULTS)/7_eco.v $(eco_slice_results)/6_final.v)
	mkdir -p $(ATPG_ECO_BACKGROUND)
	( $(MAKE) --no-print-directory atpg-cdec_top-eco ATPG_THREADS=6 \
	    ATPG_NETLIST_cdec_top_eco=$(ECO_RESULTS)/7_eco.v ATPG_NETLIST_eco_slice=$(eco_slice_results)/6_final.v \
	    > $(ATPG_ECO_BACKGROUND)/atpg.log 2>&1; echo $$? > $(ATPG_ECO_BACKGROUND)/status ) &

atpg-eco-wait:
	test -d $(ATPG_ECO_BACKGROUND)
	while [ ! -e $(ATPG_ECO_BACKGROUND)/status ]; do sleep 30; done
	cat $(ATPG_ECO_BACKGROUND)/atpg.log
	test "$$(cat $(ATPG_ECO_BACKGROUND)/status)" -eq 0

# The ECO'd top's pattern set must fail against the same netlist with one of
# the top's gates changed.
atpg_eco_case = $(ATPG_OUT)/fail-eco
atpg-cdec_top-eco-fail: $(ATPG_OUT)/atpg
	test -s $(ATPG_ECO_OUT)/patterns.txt
	test -s $(ATPG_ECO_OUT)/netlists.txt
	rm -rf $(atpg_eco_case)
	mkdir -p $(atpg_eco_case)
	read top slice < $(ATPG_ECO_OUT)/netlists.txt && \
	sed -f tests/cases/atpg_top_changed_gate.sed $$top > $(atpg_eco_case)/cdec_top.v && \
	test "$$(diff $$top $(atpg_eco_case)/cdec_top.v | grep -c '^>')" -eq 1 && \
	$(atpg_model) --netlist $(atpg_eco_case)/cdec_top.v --netlist $$slice --top cdec_top --clock tck $(ATPG_TOP_STATES) \
	  --out $(atpg_eco_case)/model.txt
	if $(ATPG_OUT)/atpg --hold scan_en=0 --hold rst_n=1 --hold trst_n=1 --model $(atpg_eco_case)/model.txt \
	    --check $(ATPG_ECO_OUT)/patterns.txt > $(atpg_eco_case)/check.log; then \
	  cat $(atpg_eco_case)/check.log; echo "atpg: the changed gate passed"; exit 1; \
	fi
	cat $(atpg_eco_case)/check.log
	grep -q '^atpg check: FAIL$$' $(atpg_eco_case)/check.log

# Timed simulation of the ECO'd top with its slices, in the background from
# the ECO's sign-off run on, with the patched benches
eco_sdf_sim_vars = CHECK_LABEL=cdec_top-eco TOP_SIGNOFF=$(ECO_SIGNOFF) SLICE_SIGNOFF=$(eco_slice_signoff) \
  MBIST_TESTBENCH=$(call eco_testbench,mbist_netlist) SCAN_TESTBENCH=$(call eco_testbench,scan_shift)
.PHONY: sdf-sim-eco sdf-sim-eco-start sdf-sim-eco-wait
sdf-sim-eco:
	$(call eco_inputs,$(call eco_testbench,mbist_netlist) $(call eco_testbench,scan_shift))
	$(MAKE) --no-print-directory sdf-sim $(eco_sdf_sim_vars)
sdf-sim-eco-start:
	$(call eco_inputs,$(call eco_testbench,mbist_netlist) $(call eco_testbench,scan_shift))
	$(MAKE) --no-print-directory sdf-sim-start $(eco_sdf_sim_vars)
sdf-sim-eco-wait:
	$(MAKE) --no-print-directory sdf-sim-wait
