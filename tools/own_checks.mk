# The project's own checks that run the layout program or the simulator, included by the Makefile after tools.mk
OWN_CHECK_THREADS ?= 4
own_check = THREADS=$(OWN_CHECK_THREADS) LAYOUT_EXE=$(LAYOUT_EXE)

# Flat timing of each level with its slices, from the sign-off runs. The placed
# form takes the top from its placed database with estimated wires.
.PHONY: flat-timing-cdec_slice flat-timing-cdec_top flat-timing-cdec_top-placed flat-timing-fail
flat-timing-cdec_slice:
	$(own_check) tools/flat_timing.sh cdec_slice

flat-timing-cdec_top:
	$(own_check) tools/flat_timing.sh cdec_top

flat-timing-cdec_top-placed:
	$(own_check) tools/flat_timing.sh cdec_top placed

# The slice with its LVT and SLVT cells as RVT must fail setup.
flat-timing-fail:
	$(own_check) tools/flat_timing.sh cdec_slice routed tests/cases/flat_timing_rvt_only.sed

# Memory BIST over the TAP on the final netlists, clean and with one macro stuck
.PHONY: mbist-netlist mbist-netlist-placed mbist-netlist-fail
mbist-netlist:
	$(own_check) tools/mbist_netlist.sh routed

mbist-netlist-placed:
	$(own_check) tools/mbist_netlist.sh placed

# A stuck macro must fail the run that expects every macro to pass.
mbist-netlist-fail:
	$(own_check) tools/mbist_netlist.sh routed signatures tests/cases/mbist_netlist_stuck.txt

# The first Capture-DR that reads done, a core reset in the middle of a run
# and a run in test mode, on the final netlists
.PHONY: mbist-netlist-wait mbist-netlist-wait-fail
mbist-netlist-wait:
	$(own_check) tools/mbist_netlist.sh routed wait

# Done expected one tck edge early must fail, as must a run without its core
# reset and one with test_mode left at 0.
mbist-netlist-wait-fail:
	$(own_check) tools/mbist_netlist.sh routed wait tests/cases/mbist_done_edge_early.txt

# Unit testbenches, every run with a time limit
.PHONY: unit-benches unit-benches-fail
unit-benches:
	$(own_check) tools/unit_benches.sh

# The ingress counting in binary must fail the top units run on its error count.
unit-benches-fail:
	$(own_check) tools/unit_benches.sh tests/cases/unit_ingress_binary_count.sed

# Stuck-at patterns of make atpg-cdec_slice through the chains of the slice
# netlist: the first 64 patterns loaded, captured and unloaded in the simulator
.PHONY: atpg-capture atpg-capture-fail
atpg-capture:
	$(own_check) tools/atpg_capture.sh 64

# The same patterns on the slice with the gate of make atpg-fail changed must fail.
atpg-capture-fail:
	if $(own_check) NETLIST=$(ROOT)/build/own_checks/atpg/fail/cdec_slice.v \
	    OUT=$(ROOT)/build/own_checks/atpg/capture_fail tools/atpg_capture.sh 64; then \
	  echo "atpg_capture: the changed gate passed"; exit 1; \
	fi
	grep -q '^atpg_capture: FAIL$$' $(ROOT)/build/own_checks/atpg/capture_fail/sim.log

# Timed simulation of the final netlists
include $(ROOT)/tools/sdf_sim.mk
