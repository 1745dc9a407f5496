# After global routing and its repair: slack per clock and corner
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]
estimate_parasitics -global_routing
kcmp_timing_summary 5_1_grt
