# Setup repair on the legal placement at both corners, then legalize again
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
source [file join $::env(KCMP_FLOW_DIR) mirror_cells.tcl]
kcmp_mirror_cells
utl::info FLW 920 "Placement violations after repair: [check_placement -verbose]"
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
