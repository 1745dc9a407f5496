# Kerkrade-CMP on OpenROAD-flow-scripts, ASAP7, one flat block
# The repository Makefile sets KCMP_* and calls ORFS one stage at a time.

export DESIGN_NAME     = kerkrade_cmp
export DESIGN_NICKNAME = kerkrade_cmp
export PLATFORM        = asap7

export VERILOG_FILES = $(KCMP_RTL_FILES)
export SDC_FILE      = $(KCMP_SDC_FILE)
export KCMP_FLOW_DIR ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners: synthesis at the slow one, repair at both
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers: signals M2 to M7, supplies up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS ?= 0

include $(KCMP_FLOW_DIR)/synth.mk
include $(KCMP_FLOW_DIR)/floorplan.mk
include $(KCMP_FLOW_DIR)/place.mk
