# Setup repair on the legal placement at both corners, then legalize again
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 920 "Placement violations after repair: [check_placement -verbose]"
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
