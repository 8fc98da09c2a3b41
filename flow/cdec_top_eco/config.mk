# ECO top: the routed top's settings on the patched RTL copy
include $(dir $(DESIGN_CONFIG))/../cdec_top/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT)/build/eco/src/,$(cdec_top_RTL))
