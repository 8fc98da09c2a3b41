# Hand-off views of each level for chip integration, included by the Makefile
#
# build/handoff/LEVEL holds the level's GDS, LEF abstract, Liberty of each
# corner, netlists with and without supply pins, the parasitics that sign-off
# timed, the constraints of every mode, its final database and DEF, and its scan
# chain tables. A level's target fails when any of them is missing, or when a
# Liberty view has no setup arc on a scan_in pin.

HANDOFF      := $(ROOT)/build/handoff
HANDOFF_WORK := $(ROOT)/build/handoff_work
SIGNOFF_OUT  ?= $(ROOT)/build/signoff
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The constraints are written and read back in OpenROAD, whose timer sign-off
# uses. The layout program takes an output delay's reference pin at its early
# arrival, with reconvergence credit, and read the slice's shift mode 28 ps
# off sign-off's setup slack.
handoff_timer = openroad -no_init -threads 1 -exit

.PHONY: handoff handoff-readback handoff-readback-fail handoff-views-fail
handoff: handoff-cdec_slice handoff-cdec_top
handoff-readback: handoff-readback-cdec_slice handoff-readback-cdec_top

# What each level hands off: the slice as release 2.0 built it, and the top
# from the release 2.1 ECO's database and its own sign-off run
cdec_slice_handoff_done    := $(BUILD)/cdec_slice/final.done
cdec_slice_handoff_results := $(call results,cdec_slice)
cdec_slice_handoff_objects := $(call objects,cdec_slice)
cdec_slice_handoff_stem    := 6_final
cdec_slice_handoff_signoff := cdec_slice
cdec_top_handoff_done      := $(ECO_BUILD)/layout.done
cdec_top_handoff_results   := $(ECO_RESULTS)
cdec_top_handoff_objects   := $(ECO_OBJECTS)
cdec_top_handoff_stem      := 7_eco
cdec_top_handoff_signoff   := cdec_top-eco
handoff_file = $($(1)_handoff_results)/$($(1)_handoff_stem).$(2)

# LEF layers from the plan. A slice routes on M1 to M5 and its M5 straps are
# its supply pins. The top routes on M1 to M7 and carries power on M8 and M9.
cdec_slice_lef_supply      := M5
cdec_slice_lef_obstruction := M1 M2 M3 M4 M5
cdec_top_lef_supply        := M8 M9
cdec_top_lef_obstruction   := M1 M2 M3 M4 M5 M6 M7

# the hardened blocks in a level, by their hand-off views
cdec_slice_block_views :=
cdec_top_block_views := $(addprefix $(HANDOFF)/cdec_slice/,cdec_slice.lef cdec_slice_slow.lib \
  cdec_slice_typical.lib cdec_slice_fast.lib)

# LEF and Liberty of each level, one corner a session, in a flow run of its own
# in the work folder. The flow's constraints take setup off the chain pins
# outside shift, so views written from them have no setup arc on scan_in,
# and a chip flow timing shift with them would check none into the chains.
# These views are written from the final SDC without driving cells and without
# those two false paths. The slice's flow views, which the top's layout and
# sign-off read, stay as they are. The top's run reads the slice's hand-off
# views, so that its scan_in arcs carry the slice's chain input setup. The
# top's flow times slow and fast only, so its typical libraries are named here.
handoff_flow    = $(call flow,$(1)) WORK_HOME=$(HANDOFF_WORK)/$(1)/views NUM_CORES=1
handoff_results = $(HANDOFF_WORK)/$(1)/views/results/asap7/$(1)/base

cdec_slice_view_scripts  := flow/cdec_slice/abstract.tcl
cdec_slice_view_settings :=
cdec_top_view_scripts    := flow/cdec_top/abstract.tcl flow/cdec_top/abstract_lef.tcl
cdec_top_view_settings    = SLICE_DIR=$(HANDOFF)/cdec_slice \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(SLICE_DIR)/cdec_slice_typical.lib'

define handoff_views
$(HANDOFF_WORK)/$(1)/views.done: $($(1)_handoff_done) $($(1)_block_views) $($(1)_view_scripts) \
    flow/handoff/liberty_constraints.py
	rm -rf $(HANDOFF_WORK)/$(1)/views
	mkdir -p $(call handoff_results,$(1))
	ln -s $(call handoff_file,$(1),odb) $(call handoff_results,$(1))/6_final.odb
	python3 flow/handoff/liberty_constraints.py $(call handoff_file,$(1),sdc) \
	  $(call handoff_results,$(1))/abstract.sdc
	for corner in slow typical fast; do \
	  $(call handoff_flow,$(1)) run RUN_SCRIPT=$(ROOT)/flow/$(1)/abstract.tcl CORNERS=$$$$corner \
	    $$($(1)_view_settings) > $(HANDOFF_WORK)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	touch $$@
endef
$(eval $(call handoff_views,cdec_slice))
$(eval $(call handoff_views,cdec_top))

# chain tables: the netlists, the level's own last, and each block's chain report
cdec_slice_chain_netlists := $(HANDOFF)/cdec_slice/cdec_slice.v
cdec_slice_chain_blocks   :=
cdec_top_chain_netlists   := $(HANDOFF)/cdec_slice/cdec_slice.v $(HANDOFF)/cdec_top/cdec_top.v
cdec_top_chain_blocks     := --partition cdec_slice=$(call reports,cdec_slice)/scan_chains.tsv

# modes of each level's sign-off settings, as NAME:SDC
cdec_slice_mode_sdc := $(shell python3 $(ROOT)/scripts/handoff_check.py modes $(ROOT)/signoff/cdec_slice.modes.toml)
cdec_top_mode_sdc   := $(shell python3 $(ROOT)/scripts/handoff_check.py modes $(ROOT)/signoff/cdec_top.modes.toml)
mode_name = $(firstword $(subst :, ,$(1)))
mode_file = $(lastword $(subst :, ,$(1)))

# Constraints of one mode at one corner, written by the timer from the final
# layout. The port budgets count from the register nearest the mean clock
# arrival, which sign-off finds at each corner alone, so each corner has its
# own file: with the slow corner's register at the fast corner, the slice's
# hold read 1.8 ps off sign-off's.
handoff_corners := SS FF
define handoff_mode
$(HANDOFF)/$(1)/sdc/$(2)_$(4).sdc: $(3) $(wildcard $(ROOT)/constraints/$(1)/*.sdc) $($(1)_handoff_done) \
    $(HANDOFF_WORK)/$(1)/signoff.checked flow/handoff/constraints.tcl flow/handoff/libraries.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	HANDOFF_VARS=$($(1)_handoff_objects)/vars.tcl HANDOFF_DEF=$(call handoff_file,$(1),def) \
	  HANDOFF_SPEF=$(SIGNOFF_OUT)/$($(1)_handoff_signoff)/parasitics/$(4).spef HANDOFF_MODE=$(2) HANDOFF_SDC=$(ROOT)/$(3) \
	  HANDOFF_CORNER=$(4) HANDOFF_WORK=$(HANDOFF_WORK)/liberty HANDOFF_OUT=$$@.new \
	  $(handoff_timer) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/$(1)/constraints_$(2)_$(4).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/constraints_$(2)_$(4).log; exit 1; }
	mv $$@.new $$@
endef

# One timing session of the hand-off views for a mode and corner
define handoff_session
$(HANDOFF_WORK)/$(1)/readback/$(2)_$(3).log: $(HANDOFF)/$(1)/sdc/$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF)/$(1)/$(1).$(3).spef $($(1)_block_views) flow/handoff/readback.tcl flow/handoff/libraries.tcl
	mkdir -p $$(@D)
	HANDOFF_VARS=$($(1)_handoff_objects)/vars.tcl HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_TOP=$(1) \
	  HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_BLOCK_VIEWS="$($(1)_block_views)" \
	  HANDOFF_WORK=$(HANDOFF_WORK)/liberty $(handoff_timer) flow/handoff/readback.tcl > $$@.new 2>&1 \
	  || { tail -5 $$@.new; exit 1; }
	mv $$@.new $$@
endef

define handoff_level
$(1)_handoff_modes := $(foreach pair,$($(1)_mode_sdc),$(call mode_name,$(pair)))
$(1)_handoff_views := $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).odb $(1).def $(1).lef $(1)_slow.lib \
  $(1)_typical.lib $(1)_fast.lib $(1).v $(1).pg.v $(1).SS.spef $(1).TT.spef $(1).FF.spef \
  chain_order.tsv chains.tsv) \
  $$(foreach mode,$$($(1)_handoff_modes),$$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/sdc/$$(mode)_$$(corner).sdc))

.PHONY: handoff-$(1) handoff-readback-$(1)
handoff-$(1): $$($(1)_handoff_views)
	python3 scripts/handoff_check.py views --dir $(HANDOFF)/$(1) --level $(1) \
	  --modes $$(foreach mode,$$($(1)_handoff_modes),$$(foreach corner,$(handoff_corners),$$(mode)_$$(corner))) \
	  --supply $($(1)_lef_supply) --obstruction $($(1)_lef_obstruction)

# The sign-off run must be of this layout, since the parasitics are its own.
$(HANDOFF_WORK)/$(1)/signoff.checked: $(SIGNOFF_OUT)/$($(1)_handoff_signoff)/report.json $($(1)_handoff_done)
	mkdir -p $$(@D)
	python3 scripts/handoff_check.py layout --report $(SIGNOFF_OUT)/$($(1)_handoff_signoff)/report.json \
	  --def $(call handoff_file,$(1),def) --root $(ROOT)
	touch $$@

# layout, database and abstract
$(addprefix $(HANDOFF)/$(1)/$(1),.gds .odb .def) &: $($(1)_handoff_done)
	mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_file,$(1),gds) $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_file,$(1),odb) $(HANDOFF)/$(1)/$(1).odb
	cp $(call handoff_file,$(1),def) $(HANDOFF)/$(1)/$(1).def
$(addprefix $(HANDOFF)/$(1)/$(1),.lef _slow.lib _typical.lib _fast.lib) &: $(HANDOFF_WORK)/$(1)/views.done
	mkdir -p $(HANDOFF)/$(1)
	cd $(call handoff_results,$(1)) && cp $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(HANDOFF)/$(1)/

# netlists of the final database
$(addprefix $(HANDOFF)/$(1)/$(1),.v .pg.v) &: $($(1)_handoff_done) flow/handoff/netlist.tcl
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	HANDOFF_DB=$(call handoff_file,$(1),odb) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v \
	  $(call layout_script,$(ROOT)/flow/handoff/netlist.tcl) > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1

# parasitics of each extraction corner, as sign-off timed them
$(addprefix $(HANDOFF)/$(1)/$(1),.SS.spef .TT.spef .FF.spef) &: $(HANDOFF_WORK)/$(1)/signoff.checked
	mkdir -p $(HANDOFF)/$(1)
	for corner in SS TT FF; do \
	  cp $(SIGNOFF_OUT)/$($(1)_handoff_signoff)/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1).$$$$corner.spef \
	    || exit 1; \
	done

# chain order, lengths, inversions and lockups, traced through the routed netlists
$(HANDOFF)/$(1)/chain_order.tsv $(HANDOFF)/$(1)/chains.tsv &: $($(1)_chain_netlists) \
    $(call reports,$(1))/scan_chains.tsv scripts/chain_description.py
	mkdir -p $(HANDOFF_WORK)/$(1)/chains
	python3 scripts/chain_description.py $(addprefix --netlist ,$($(1)_chain_netlists)) \
	  $$(addprefix --cells ,$$(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) models/fakeram7_64x256.sv \
	    models/fakeregfile_128x64.sv) \
	  --top $(1) --report $(call reports,$(1))/scan_chains.tsv $($(1)_chain_blocks) \
	  --chains $$$$(tail -n +2 $(call reports,$(1))/scan_chains.tsv | cut -f1 | sort -u | wc -l) \
	  --out $(HANDOFF_WORK)/$(1)/chains
	cp $(HANDOFF_WORK)/$(1)/chains/chain_order.tsv $(HANDOFF_WORK)/$(1)/chains/chains.tsv $(HANDOFF)/$(1)/

$(foreach pair,$($(1)_mode_sdc),$(foreach corner,$(handoff_corners),$(call handoff_mode,$(1),$(call mode_name,$(pair)),$(call mode_file,$(pair)),$(corner))
))

# Worst setup at SS and hold at FF of every mode, read back from the hand-off
# views, must be within 1 ps of the sign-off run's.
$(foreach pair,$($(1)_mode_sdc),$(foreach corner,SS FF,$(call handoff_session,$(1),$(call mode_name,$(pair)),$(corner))
))
handoff-readback-$(1): $$(foreach mode,$$($(1)_handoff_modes),$(HANDOFF_WORK)/$(1)/readback/$$(mode)_SS.log \
    $(HANDOFF_WORK)/$(1)/readback/$$(mode)_FF.log)
	python3 scripts/handoff_check.py slack --report $(SIGNOFF_OUT)/$($(1)_handoff_signoff)/report.json \
	  --logs $(HANDOFF_WORK)/$(1)/readback --modes $$($(1)_handoff_modes)
endef
$(eval $(call handoff_level,cdec_slice))
$(eval $(call handoff_level,cdec_top))

# The top's views need the slice's, and its chain tables the slice's netlist.
handoff-cdec_top: handoff-cdec_slice

# The slice's functional constraints with the clock period changed must fail
# the readback.
handoff-readback-fail: handoff-cdec_slice
	rm -rf $(HANDOFF_WORK)/case
	mkdir -p $(HANDOFF_WORK)/case/cdec_slice/sdc $(HANDOFF_WORK)/case/readback
	for view in cdec_slice.v cdec_slice.SS.spef cdec_slice.FF.spef; do \
	  ln -s $(HANDOFF)/cdec_slice/$$view $(HANDOFF_WORK)/case/cdec_slice/$$view; \
	done
	for corner in SS FF; do \
	  sed -f tests/cases/handoff_clock_period.sed $(HANDOFF)/cdec_slice/sdc/func_$$corner.sdc \
	    > $(HANDOFF_WORK)/case/cdec_slice/sdc/func_$$corner.sdc; \
	  if cmp -s $(HANDOFF)/cdec_slice/sdc/func_$$corner.sdc $(HANDOFF_WORK)/case/cdec_slice/sdc/func_$$corner.sdc; then \
	    echo "handoff readback: tests/cases/handoff_clock_period.sed changes nothing"; exit 1; \
	  fi; \
	done
	for corner in SS FF; do \
	  HANDOFF_VARS=$(call objects,cdec_slice)/vars.tcl HANDOFF_DIR=$(HANDOFF_WORK)/case/cdec_slice \
	    HANDOFF_TOP=cdec_slice HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_BLOCK_VIEWS= \
	    HANDOFF_WORK=$(HANDOFF_WORK)/liberty $(handoff_timer) flow/handoff/readback.tcl \
	    > $(HANDOFF_WORK)/case/readback/func_$$corner.log 2>&1 || exit 1; \
	done
	if python3 scripts/handoff_check.py slack --report $(SIGNOFF_OUT)/cdec_slice/report.json \
	    --logs $(HANDOFF_WORK)/case/readback --modes func; then \
	  echo "handoff readback: the changed clock period passed"; exit 1; \
	fi
	echo "handoff readback: the changed clock period fails, as it must"

# The slice's views with the setup arcs of scan_in taken out must fail the
# views check.
handoff-views-fail: handoff-cdec_slice
	rm -rf $(HANDOFF_WORK)/case_views
	cp -rs $(HANDOFF)/cdec_slice $(HANDOFF_WORK)/case_views
	for corner in slow typical fast; do \
	  rm $(HANDOFF_WORK)/case_views/cdec_slice_$$corner.lib; \
	  sed -f tests/cases/handoff_scan_in_setup.sed $(HANDOFF)/cdec_slice/cdec_slice_$$corner.lib \
	    > $(HANDOFF_WORK)/case_views/cdec_slice_$$corner.lib; \
	  if cmp -s $(HANDOFF)/cdec_slice/cdec_slice_$$corner.lib $(HANDOFF_WORK)/case_views/cdec_slice_$$corner.lib; then \
	    echo "handoff views: tests/cases/handoff_scan_in_setup.sed changes nothing"; exit 1; \
	  fi; \
	done
	if python3 scripts/handoff_check.py views --dir $(HANDOFF_WORK)/case_views --level cdec_slice \
	    --modes $(foreach mode,$(cdec_slice_handoff_modes),$(foreach corner,$(handoff_corners),$(mode)_$(corner))) \
	    --supply $(cdec_slice_lef_supply) --obstruction $(cdec_slice_lef_obstruction); then \
	  echo "handoff views: the views without scan_in setup passed"; exit 1; \
	fi
	echo "handoff views: the views without scan_in setup fail, as they must"
