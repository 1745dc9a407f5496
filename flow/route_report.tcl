# After global routing: repair with global-route parasitics, then slack per
# clock and corner
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]
estimate_parasitics -global_routing
kcmp_timing_summary 5_1_grt_unrepaired

# Repair
# The stock repair at this stage is skipped (route.mk) because it takes the
# placement's 20 ps hold margin and no cap. Incremental routing keeps the
# stage's resistance-aware layer assignment, which it drops unless asked.
set resistance_aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]

# Scan input delay first, routed on its own, so that the repair starts
# from global-route parasitics on every net.
global_route -start_incremental
set ::scan_in_parasitics -placement
source [file join $::env(KCMP_FLOW_DIR) scan_in_delay.tcl]
detailed_placement
global_route -end_incremental {*}$resistance_aware \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_scan_in.rpt]
estimate_parasitics -global_routing

# Slew with a margin: r06 left 66 pins of the bank read-mux nets (up to 130
# loads) at 369 ps against the 320 ps limit once extracted, and the stock
# repair_design of this stage is skipped with the rest of its repair.
# Hold is left to route_hold_margin.tcl below. The resizer's hold repair
# took ten rounds of about ten minutes, 101 buffers each, in r10, where the
# delay buffers of the margin step placed 1,237 in 15 minutes.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental {*}$resistance_aware \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
utl::info FLW 982 "Placement violations after global route repair: [check_placement -verbose]"
# Supply pins of the cells added here
global_connect

estimate_parasitics -global_routing
kcmp_timing_summary 5_1_grt

# Hold margin for the detailed router, then the summary that the router starts from
source [file join $::env(KCMP_FLOW_DIR) route_hold_margin.tcl]
kcmp_timing_summary 5_1_grt_margin
