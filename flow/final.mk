# Final stage: the route stage's settings, then these
KCMP_FLOW_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(KCMP_FLOW_DIR)/route.mk

# The fakeram macros have no layout, only an abstract
export GDS_ALLOW_EMPTY = fakeram.*

# The report step is flow/final_stage.tcl (Makefile), which sources
# final_layer_rc.tcl before and final_report.tcl after its extraction.
