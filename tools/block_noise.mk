# laypnr's crosstalk buffers on nets of hardened blocks, included by the Makefile after layout.mk

# Without set_signoff_aim, laypnr's repair still buffers the nets into and over
# hardened blocks against crosstalk (RSZ-9972), which no sign-off limit asks
# for. A level whose config.mk gives BLOCK_NOISE_REPAIR = 0 turns that off in
# its floorplan stage, and the database keeps the setting for every later stage
# (LPN-0372 in each stage's log).
LAYOUT_FLOW_VARS += \
  PRE_FLOORPLAN_TCL='$$(if $$(filter 0,$$(BLOCK_NOISE_REPAIR)),$(ROOT)/tools/block_noise_off.tcl)'
