# Placement
# The logic needs about a third of the core outside the macros. At 0.62 it
# sat in a dense block that the trees and hold buffers took to 0.80 in
# places, and detailed routing crawled on M2 (r04). At 0.45 the densest
# 10 um bin is at 0.50 after placement.
export PLACE_DENSITY      = 0.45
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100
export POST_GLOBAL_PLACE_TCL = $(KCMP_FLOW_DIR)/mux_channels.tcl
# The trees go in before any parasitics are estimated in the session, where
# each inserted buffer is cheap, and the legalizer then places them.
export PRE_DETAIL_PLACE_TCL  = $(KCMP_FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(KCMP_FLOW_DIR)/place_repair.tcl
