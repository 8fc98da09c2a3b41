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
