# Timed simulation of the top's final netlist with its slices, included by tools/own_checks.mk
#
# Delays and checks come from the sign-off runs' netlists and parasitics.
# TOP_SIGNOFF, SLICE_SIGNOFF (or TOP_NETLIST, TOP_PARASITICS and the slice's
# pair), MBIST_TESTBENCH, SCAN_TESTBENCH and CHECK_LABEL given on the command
# line point the runs at other views, such as the ECO'd top.
SDF_SIM_TESTS   := tap mbist scan
SDF_SIM_CORNERS := SS FF
SDF_SIM_RUNS    := $(foreach corner,$(SDF_SIM_CORNERS),$(foreach test,$(SDF_SIM_TESTS),sdf-sim-$(test)-$(corner)))
sdf_sim = THREADS=$(OWN_CHECK_THREADS) LAYOUT_EXE=$(LAYOUT_EXE) tools/sdf_sim.sh

.PHONY: sdf-sim sdf-sim-fail sdf-sim-start sdf-sim-wait $(SDF_SIM_RUNS)
$(SDF_SIM_RUNS): sdf-sim-%:
	$(sdf_sim) $(subst -, ,$*)

# The two corners run side by side, each corner's runs one after another.
# Every run goes on after a failure, and the last line counts them.
SDF_SIM_LOGS := $(ROOT)/build/own_checks/sdf_sim/logs
sdf-sim:
	@rm -rf $(SDF_SIM_LOGS)
	@mkdir -p $(SDF_SIM_LOGS)
	@for corner in $(SDF_SIM_CORNERS); do \
	  ( failed=0; \
	    for test in $(SDF_SIM_TESTS); do \
	      $(sdf_sim) $$test $$corner || failed=$$((failed + 1)); \
	    done; \
	    echo $$failed > $(SDF_SIM_LOGS)/$$corner.failed ) > $(SDF_SIM_LOGS)/$$corner.log 2>&1 & \
	done; \
	wait
	@failed=0; \
	for corner in $(SDF_SIM_CORNERS); do \
	  cat $(SDF_SIM_LOGS)/$$corner.log; \
	  failed=$$((failed + $$(cat $(SDF_SIM_LOGS)/$$corner.failed 2>/dev/null || echo $(words $(SDF_SIM_TESTS))))); \
	done; \
	echo "sdf_sim: $$failed of $(words $(SDF_SIM_RUNS)) runs failed"; \
	test $$failed -eq 0

# A TAP clock of 2.5 GHz, a core clock of 800 ps in MBIST and a shift clock
# of 2 GHz must each fail the bench with setup violations.
sdf-sim-fail:
	$(sdf_sim) tap SS tests/cases/sdf_sim_tap_fast_tck.txt
	$(sdf_sim) mbist SS tests/cases/sdf_sim_mbist_fast_clock.txt
	$(sdf_sim) scan SS tests/cases/sdf_sim_scan_fast_shift.txt

# In the background beside other steps, once both levels' sign-off runs have
# written their netlists and parasitics. The wait gives up after
# SDF_SIM_WAIT seconds.
SDF_SIM_BACKGROUND := $(ROOT)/build/own_checks/sdf_sim/background
SDF_SIM_WAIT       ?= 10800
sdf-sim-start:
	rm -rf $(SDF_SIM_BACKGROUND)
	mkdir -p $(SDF_SIM_BACKGROUND)
	( $(MAKE) --no-print-directory sdf-sim > $(SDF_SIM_BACKGROUND)/sdf_sim.log 2>&1; \
	  echo $$? > $(SDF_SIM_BACKGROUND)/status ) &

sdf-sim-wait:
	test -d $(SDF_SIM_BACKGROUND)
	waited=0; \
	while [ ! -e $(SDF_SIM_BACKGROUND)/status ]; do \
	  if [ $$waited -ge $(SDF_SIM_WAIT) ]; then echo "sdf_sim: no result after $$waited s"; exit 1; fi; \
	  sleep 30; waited=$$((waited + 30)); \
	done
	cat $(SDF_SIM_BACKGROUND)/sdf_sim.log
	test "$$(cat $(SDF_SIM_BACKGROUND)/status)" -eq 0
