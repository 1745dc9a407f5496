# Floorplan: outline, pins and macros come from our scripts
export PRE_FLOORPLAN_TCL   = $(KCMP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(KCMP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(KCMP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(KCMP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(KCMP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(KCMP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 0.5 0.5
export POST_PDN_TCL        = $(KCMP_FLOW_DIR)/restore_sdc.tcl
