# Final stage: the route stage's settings, then these
KCMP_FLOW_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(KCMP_FLOW_DIR)/route.mk

# The fakeram macros have no layout, only an abstract
export GDS_ALLOW_EMPTY = fakeram.*

export PRE_FINAL_REPORT_TCL  = $(KCMP_FLOW_DIR)/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(KCMP_FLOW_DIR)/final_report.tcl
