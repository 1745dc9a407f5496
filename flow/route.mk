# Route stage: the clock tree stage's settings, then these
KCMP_FLOW_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(KCMP_FLOW_DIR)/cts.mk

# Signals on M2 to M7 (config.mk). The platform routes clock nets from M4 up,
# close to the M5 wiring that the trees were built for.
export PRE_GLOBAL_ROUTE_TCL  = $(KCMP_FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(KCMP_FLOW_DIR)/route_report.tcl

# The stock repair at global route takes the placement's hold margin with no
# cap on buffers, and an uncapped hold repair ran away on the scan input ports
# after the trees. route_report.tcl repairs there instead, with a cap.
export SKIP_INCREMENTAL_REPAIR = 1

# Resistance-aware layer assignment. On r08's tree database it moved long
# nets up (M7 demand 5,141 to 24,551, M2 169,206 to 160,762, no overflow),
# and core_clk before repair went from -41.1 to -9.8 ps setup and from 221
# to 25 hold misses at the fast corner, for 5 minutes more of global route.
# The detailed router follows these layers only in part (M7 6.9 mm in r11),
# yet r11's extracted setup (+27.7 ps) came out above its global-route
# estimate (+0.5 ps), so the estimate is not optimistic.
export ENABLE_RESISTANCE_AWARE = 1

# Iterations 0 to 2 each reroute the whole die (29, 39 and 25 min at
# fourteen threads in r08) and the later ones only the regions with markers.
# r08 stopped after four with 21 markers, the fourth having taken 910 to 21
# in 13 min, so eight bound the pass while leaving room to clear them.
export DETAILED_ROUTE_END_ITERATION = 7
