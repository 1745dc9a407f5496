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

# The hold repair stalls on a few scan input pins and then adds a buffer an
# iteration with no gain, 10 s each (r05 at -10.5 ps, r06's SDFHx2 trial at
# +1.55 ps from its 370th iteration on). -max_iterations does not bound the
# hold loop, so it runs in rounds of at most 0.1% more buffers, ten rounds
# at most, and stops after a round that gains under 0.1 ps. Reaching a
# round's cap is an error (RSZ-0060) that keeps what was inserted.
proc kcmp_worst_hold {} {
  set worst 1e9
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}
# Slew with a margin: r06 left 66 pins of the bank read-mux nets (up to 130
# loads) at 369 ps against the 320 ps limit once extracted, and the stock
# repair_design of this stage is skipped with the rest of its repair.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set hold_before [kcmp_worst_hold]
for {set round 0} {$round < 10 && $hold_before < 5.0} {incr round} {
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 0.1 -verbose} message]} {
    utl::info FLW 981 "Hold repair round $round stopped: $message"
  }
  set hold_after [kcmp_worst_hold]
  utl::info FLW 983 [format "Hold repair round %d: worst hold %.2f ps to %.2f ps" $round $hold_before $hold_after]
  if {$hold_after - $hold_before < 0.1} break
  set hold_before $hold_after
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
utl::info FLW 982 "Placement violations after global route repair: [check_placement -verbose]"
# Supply pins of the cells added here
global_connect

estimate_parasitics -global_routing
kcmp_timing_summary 5_1_grt

# Hold margin for the detailed router, then the summary that the router starts from
source [file join $::env(KCMP_FLOW_DIR) route_hold_margin.tcl]
kcmp_timing_summary 5_1_grt_margin
