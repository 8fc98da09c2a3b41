# The project's own checks that need no layout program or simulator, included by the Makefile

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
