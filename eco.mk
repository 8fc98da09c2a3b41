# ECO on the routed top, included by the Makefile
#
# The RTL and testbench changes stand as patches in eco/, applied to a copy of
# rtl/ and tb/ under build/eco/src, so that rtl/ and tb/ stay those of the
# routed design. With no patch the copy equals rtl/ and tb/.

ECO_SRC     := $(ROOT)/build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_sources_inputs = $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) eco.mk

$(ROOT)/build/eco/sources.sum: FORCE
	$(call checksum,$(eco_sources_inputs),$(ECO_SRC)/rtl)
$(ROOT)/build/eco/sources.done: $(ROOT)/build/eco/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ROOT)/build/eco/sources.done

# The ECO level runs the flow's programs in a work folder of its own, on
# the top's settings with the patched RTL.
ECO_BUILD   := $(BUILD)/cdec_top_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/cdec_top/base
ECO_OBJECTS := $(ECO_BUILD)/objects/asap7/cdec_top/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/cdec_top/base
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/cdec_top_eco/config.mk WORK_HOME=$(ECO_BUILD) \
  SDC_FILE=$(ROOT)/$(cdec_top_SDC) NUM_CORES=$(THREADS) $(LAYOUT_FLOW_VARS)

eco_synth_inputs = $(addprefix build/eco/src/,$(cdec_top_RTL)) $(wildcard $(dir $(cdec_top_SDC))*.sdc) \
  $(cdec_slice_views) flow/cdec_top/rtl.mk flow/cdec_top/config.mk flow/cdec_top_eco/config.mk \
  flow/cdec_top_eco/dump.tcl flow/cdec_top_eco/dump_synth.tcl $(TOOL_FILES)
eco_layout_inputs = flow/cdec_top/config.mk flow/cdec_top/backend.mk flow/cdec_top_eco/config.mk \
  flow/cdec_top_eco/eco.tcl flow/cdec_top_eco/dump.tcl scripts/eco_cone.py scripts/eco_spares.py scripts/eco_layers.py \
  flow/cdec_top/spare_plan.tcl scripts/gds_fixed_dates.py \
  $(call results,cdec_slice)/6_final.gds $(addprefix $(call results,cdec_top)/,6_final.odb 6_final.sdc) \
  $(ECO_RESULTS)/1_synth_netlist.txt

# synthesis of the patched RTL, as the top's, and its netlist dump
$(ECO_BUILD)/synth.sum: FORCE | $(ROOT)/build/eco/sources.done $(BUILD)/cdec_slice/abstract.done
	$(call checksum,$(eco_synth_inputs),$(ECO_RESULTS)/1_synth_netlist.txt)
$(ECO_BUILD)/synth.done: $(ECO_BUILD)/synth.sum
	rm -f $(ECO_RESULTS)/1_* $(ECO_REPORTS)/synth_*
	$(eco_flow) vars > $(ECO_BUILD)/synth.log 2>&1
	($(call synthesize,$(ECO_OBJECTS)/vars.sh)) >> $(ECO_BUILD)/synth.log 2>&1
	$(eco_flow) do-1_synth >> $(ECO_BUILD)/synth.log 2>&1
	$(eco_flow) run RUN_SCRIPT=$(ROOT)/flow/cdec_top_eco/dump_synth.tcl >> $(ECO_BUILD)/synth.log 2>&1
	touch $@

# The change on the routed database, then the GDS with the slices merged in.
# The merge reads the flow's name of the final DEF, which links to the ECO's.
$(ECO_BUILD)/layout.sum: FORCE | $(ECO_BUILD)/synth.done $(BUILD)/cdec_top/final.done
	$(call checksum,$(eco_layout_inputs),$(ECO_RESULTS)/7_eco.gds)
$(ECO_BUILD)/layout.done: $(ECO_BUILD)/layout.sum
	rm -f $(ECO_RESULTS)/7_eco* $(ECO_RESULTS)/start.* $(ECO_RESULTS)/6_*
	ln -s $(call results,cdec_top)/6_final.odb $(ECO_RESULTS)/start.odb
	ln -s $(call results,cdec_top)/6_final.sdc $(ECO_RESULTS)/start.sdc
	$(eco_flow) vars > $(ECO_BUILD)/layout.log 2>&1
	$(eco_flow) run RUN_SCRIPT=$(ROOT)/flow/cdec_top_eco/eco.tcl >> $(ECO_BUILD)/layout.log 2>&1
	. $(ECO_OBJECTS)/vars.sh && python3 scripts/eco_layers.py --lef $$TECH_LEF \
	  --start $(call results,cdec_top)/6_final.def --eco $(ECO_RESULTS)/7_eco.def \
	  --changes $(ECO_REPORTS)/7_eco_changes.txt > $(ECO_REPORTS)/7_eco_layers.txt
	cat $(ECO_REPORTS)/7_eco_layers.txt >> $(ECO_BUILD)/layout.log
	ln -s 7_eco.def $(ECO_RESULTS)/6_final.def
	$(eco_flow) do-klayout_tech do-klayout do-gds-merged GDS_MERGED_FILE=$(ECO_RESULTS)/7_eco.gds >> $(ECO_BUILD)/layout.log 2>&1
	rm -f $(ECO_RESULTS)/6_final.def
	python3 scripts/gds_fixed_dates.py $(ECO_RESULTS)/7_eco.gds >> $(ECO_BUILD)/layout.log 2>&1
	touch $@

# Entry points of a change: its stages, its sign-off after the slice's and
# the top's, and its bench checks on the patched copy. With no patch in eco/
# each one stops at once, before any stage of the top is built.
ECO_BENCH_CHECKS ?= lock,design,bench
ECO_BENCH_OUT    ?= $(ROOT)/build/eco_bench

.PHONY: cdec_top_eco-synth cdec_top_eco-layout signoff-cdec_top-eco eco-bench
ifeq ($(ECO_PATCHES),)
cdec_top_eco-synth cdec_top_eco-layout signoff-cdec_top-eco eco-bench:
	@echo "$@: eco/ holds no patch, so there is no change to build or check"; exit 1
else
cdec_top_eco-synth: $(ECO_BUILD)/synth.done
cdec_top_eco-layout: $(ECO_BUILD)/layout.done
signoff-cdec_top-eco: $(ECO_BUILD)/layout.done $(ROOT)/build/eco/sources.done
	signoff run signoff/cdec_top_eco.toml -j $(SIGNOFF_JOBS)
eco-bench: $(ROOT)/build/eco/sources.done
	signoff run signoff/cdec_top_eco.toml --only $(ECO_BENCH_CHECKS) --out $(ECO_BENCH_OUT)
endif

include $(ROOT)/checks_eco.mk

# Picture of the ECO's corner of the routed top, the spare cells that the
# change uses outlined in red, with the TAP's data registers below them.
ifneq ($(ECO_PATCHES),)
eco_picture_area := 52 176 70 194
runs/cdec_top_eco_detail.png: $(ECO_BUILD)/layout.done scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_VARS=$(ECO_OBJECTS)/vars.tcl PICTURE_DEF=$(ECO_RESULTS)/7_eco.def \
	  PICTURE_AREA="$(eco_picture_area)" PICTURE_CELLS=$(ECO_REPORTS)/7_eco_spares_used.tsv PICTURE_PNG=$(ECO_BUILD)/detail.png PICTURE_BOXES=$(ECO_BUILD)/detail.boxes \
	  openroad -exit -no_init scripts/eco_picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	size=$$(identify -format '%w %h' $(ECO_BUILD)/detail.png) && \
	draw=$$(awk -v area="$(eco_picture_area)" -v size="$$size" 'BEGIN { split(area, a); split(size, s) } \
	  { x0 = ($$1 - a[1]) / (a[3] - a[1]) * s[1]; x1 = ($$3 - a[1]) / (a[3] - a[1]) * s[1]; \
	    y0 = (a[4] - $$4) / (a[4] - a[2]) * s[2]; y1 = (a[4] - $$2) / (a[4] - a[2]) * s[2]; \
	    printf "rectangle %d,%d %d,%d ", x0 - 2, y0 - 2, x1 + 2, y1 + 2 }' $(ECO_BUILD)/detail.boxes) && \
	convert $(ECO_BUILD)/detail.png -fill none -stroke red -strokewidth 2 -draw "$$draw" -colors 64 PNG8:$@
endif
