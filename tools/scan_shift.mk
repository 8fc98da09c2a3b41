# Scan shift simulation of each placed level, included by the Makefile after tools.mk
SCAN_SHIFT_THREADS ?= 4
scan_shift = THREADS=$(SCAN_SHIFT_THREADS) LAYOUT_EXE=$(LAYOUT_EXE) $(ROOT)/tools/scan_shift.sh

.PHONY: scan-shift-cdec_slice scan-shift-cdec_top scan-shift-fail
scan-shift-cdec_slice: $(BUILD)/cdec_slice/place.done
	$(scan_shift) cdec_slice

scan-shift-cdec_top: $(BUILD)/cdec_slice/place.done $(BUILD)/cdec_top/place.done
	$(scan_shift) cdec_top

# The slice netlist with two scan inputs swapped must fail the trace and the simulation.
scan-shift-fail: $(BUILD)/cdec_slice/place.done
	$(scan_shift) cdec_slice tests/cases/scan_shift_swapped_si.txt
