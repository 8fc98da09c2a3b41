# Top stages from the clock tree on, included by the Makefile

cdec_top_backend = flow/cdec_top/config.mk flow/cdec_top/backend.mk flow/cdec_top/fastroute.tcl tools/layout.mk
cdec_top_cts_inputs = $(cdec_top_backend) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl \
  flow/sram_clocks.tcl $(addprefix $(call results,cdec_top)/,3_place.odb 3_place.sdc)
cdec_top_grt_inputs = $(cdec_top_backend) $(addprefix $(call results,cdec_top)/,4_cts.odb 4_cts.sdc)
cdec_top_route_inputs = $(cdec_top_backend) $(addprefix $(call results,cdec_top)/,5_1_grt.odb 5_1_grt.sdc)
cdec_top_eco_inputs = $(cdec_top_backend) flow/cdec_top/eco.tcl \
  $(addprefix $(call results,cdec_top)/,5_route.odb 5_route.sdc)
cdec_top_final_inputs = $(cdec_top_backend) flow/cdec_top/final_report.tcl scripts/gds_fixed_dates.py \
  $(call results,cdec_slice)/6_final.gds $(addprefix $(call results,cdec_top)/,6_1_fill.odb 6_1_fill.sdc)

# Flat clock insertion delay and skew, and the slices' trunk, from the two
# levels' routed netlists and parasitics: insertion 600 ps and skew 100 ps from
# the specification, trunk 220 ps matched within 20 ps from the plan
cdec_top_clock_limits := 600 100 220 20
.PHONY: cdec_top-clock
cdec_top-clock: $(BUILD)/cdec_top/final.done
	for corner in slow fast; do \
	  FLAT_TOP_VARS=$(call objects,cdec_top)/vars.tcl FLAT_SLICE_VARS=$(call objects,cdec_slice)/vars.tcl \
	    FLAT_TOP_DIR=$(call results,cdec_top) FLAT_SLICE_DIR=$(call results,cdec_slice) \
	    FLAT_CORNER=$$corner FLAT_LIMITS="$(cdec_top_clock_limits)" \
	    openroad -exit -no_init -threads $(THREADS) scripts/flat_clock.tcl > $(BUILD)/cdec_top/clock_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(trunk|flop|latch|sram|slice|corner|FAIL|PASS)' $(BUILD)/cdec_top/clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# picture of the routed top
pictures: runs/cdec_top_final.png
