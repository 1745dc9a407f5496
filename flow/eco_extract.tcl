# Extracted parasitics of the routed database, for the ECO stage
# A session of its own, since extraction drops the router's patches from the
# database it runs on, and the ECO writes its database out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unrepaired.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_eco_before.spef]
