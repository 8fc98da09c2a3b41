# Synthesis and layout programs, included by the Makefile
SYNTH_EXE    ?= gatesyn
LAYOUT_EXE   ?= $(shell command -v laypnr)
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
TOOL_FILES   := tools/tools.mk tools/synth.tcl

# synthesis of a level from its flow variables: $(1) is the level's vars.sh
synthesize = . $(1) && $(SYNTH_EXE) $(SYNTH_SCRIPT)

# The flow's stages run on the layout program, which takes OpenROAD's
# commands; the flow then reads the netlist from synthesis.
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

# one-off scripts of OpenROAD commands on a saved stage
layout_script = $(LAYOUT_EXE) -exit $(1)
