# Release 1.1: the ECO on release 1.0's routed top, included by the Makefile
#
# The RTL and testbench changes stand as patches in eco/, applied to a copy of
# rtl/ and tb/ under build/eco/src, so that rtl/ and tb/ stay those of 1.0.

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
