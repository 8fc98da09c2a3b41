# Top layout settings from the clock tree on

# clock tree
# The slices' clock pins are sinks with the insertion delay of their own
# trees, so the tree builder drives them early and balances the top's flops to
# their leaves. The SRAM clock pins join the register tree after it is built,
# and timing is repaired only then, since the port budgets follow the tree.
export PRE_CTS_TCL            = $(PROJECT)/flow/clock_tree_pre.tcl
export POST_CTS_TCL           = $(PROJECT)/flow/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_SKEW_LIMIT         = 40

# repair at both corners
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# final report: the platform gives M8 and M9 no resistance, which stops the
# power grid analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# GDS with the routed slice's layout merged in
export ADDITIONAL_GDS = $(SLICE_DIR)/6_final.gds
