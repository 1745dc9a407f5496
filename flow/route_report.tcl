# After global routing: repair with global-route parasitics, then slack per
# clock and corner
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]
estimate_parasitics -global_routing
kcmp_timing_summary 5_1_grt_unrepaired

# Repair
# The stock repair at this stage is skipped (route.mk) because it takes the
# placement's 20 ps hold margin and no cap. Here hold is repaired to 5 ps,
# which leaves room for the difference between global-route and extracted
# parasitics, with at most 1% more buffers; reaching the cap is an error
# (RSZ-0060) that keeps what was inserted. The hold repair cannot lengthen
# the paths from the scan input ports to the chain heads past its first
# buffer (RSZ-0064, one buffer an iteration with no gain until the cap), so
# scan_in_delay.tcl gives those paths their delay first.
# Scan input delay first, routed on its own, so that the repair starts
# from global-route parasitics on every net.
global_route -start_incremental
set ::scan_in_parasitics -placement
source [file join $::env(KCMP_FLOW_DIR) scan_in_delay.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_scan_in.rpt]
estimate_parasitics -global_routing

# The hold repair gains nothing after about 480 iterations and 716 buffers
# on this design (TNS flat at -88 ps while it adds a buffer an iteration,
# 10 s each, r05). -max_iterations does not bound the hold loop, so a cap of
# 1% (about 690 buffers) stops it there, and the routed ECO mends the rest.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 981 "Hold repair at global route stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
utl::info FLW 982 "Placement violations after global route repair: [check_placement -verbose]"
# Supply pins of the cells added here
global_connect

estimate_parasitics -global_routing
kcmp_timing_summary 5_1_grt
