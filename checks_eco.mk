# The project's own checks on the ECO'd top, included by eco.mk
#
# The ECO'd top is checked with the slice of the same build. Every folder
# below can be set on the command line to check other views.

ECO_RESULTS     ?= $(BUILD)/cdec_top_eco/results/asap7/cdec_top/base
ECO_OBJECTS     ?= $(BUILD)/cdec_top_eco/objects/asap7/cdec_top/base
ECO_SIGNOFF     ?= $(OWN_SIGNOFF_OUT)/cdec_top-eco
RELEASE_FLOW    ?= $(BUILD)
RELEASE_SIGNOFF ?= $(OWN_SIGNOFF_OUT)

# the slice, and the top's chain report that the ECO keeps
eco_slice_results = $(RELEASE_FLOW)/cdec_slice/results/asap7/cdec_slice/base
eco_slice_objects = $(RELEASE_FLOW)/cdec_slice/objects/asap7/cdec_slice/base
eco_slice_chains  = $(RELEASE_FLOW)/cdec_slice/reports/asap7/cdec_slice/base/scan_chains.tsv
eco_slice_signoff = $(RELEASE_SIGNOFF)/cdec_slice
ECO_TOP_CHAINS   ?= $(RELEASE_FLOW)/cdec_top/reports/asap7/cdec_top/base/scan_chains.tsv
ECO_SLICE_DB     ?= $(eco_slice_results)/6_final.odb

# A target stops on its first missing or empty input, before it runs. The
# patched RTL and testbench copies come from make eco-sources, which the ECO
# stage runs first.
eco_inputs = for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
eco_testbench = $(ECO_SRC)/tb/$(1)_tb.sv

# In the order they run after the ECO's own sign-off run
ECO_CHECK_STEPS := flat-timing-cdec_top-eco cdec_top-eco-clock slvt-share-eco mbist-netlist-eco \
  scan-shift-cdec_top-eco reset-unknowns-eco cdec_top-eco-check

.PHONY: $(ECO_CHECK_STEPS) cdec_top-eco-check-fail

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

# MBIST over the TAP with the signatures, clean and with one macro stuck
mbist-netlist-eco:
	$(call eco_inputs,$(call eco_testbench,mbist_netlist))
	$(own_check) CHECK_LABEL=eco SLICE_SIGNOFF=$(eco_slice_signoff) TOP_SIGNOFF=$(ECO_SIGNOFF) \
	  TESTBENCH=$(call eco_testbench,mbist_netlist) tools/mbist_netlist.sh routed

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
	$(call eco_inputs,$(ECO_SRC)/rtl/cdec_ingress.sv $(call eco_testbench,x_check))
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
