# Clock tree stage: the placed design's settings, then these
KCMP_FLOW_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(KCMP_FLOW_DIR)/config.mk

# One buffer for every level of the registers' trees. The LVT BUFx12 tree
# read a 385 ps register mean with global-route parasitics (r04), over the
# 350 ps insertion target; the SLVT twin is about an eighth faster and adds
# some 550 cells to the SLVT count, well inside its 28% limit.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# The SDC must be read again once the trees exist (propagated clocks and port
# delays at the registers' mean arrival), so the stock repair after the tree
# is skipped and cts_repair.tcl repairs at both corners instead.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(KCMP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(KCMP_FLOW_DIR)/cts_repair.tcl
