# After the final report: extracted slack per clock and corner, unrouted nets
# and router markers, gathered in KCMP_BUILD/kerkrade_cmp_routed_summary.txt
# The stock report reads the SPEF for one corner. It is read here for each.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef, each corner)"
} else {
  estimate_parasitics -global_routing
  set parasitics "global route estimate (no SPEF written)"
}
kcmp_timing_summary 6_final

# Nets with pins but no wire (dbWire getLength returns a pointer in Tcl,
# so the wire length is read from the router's log instead)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
}

# The ECO stage's report, where it routed again, replaces the route stage's
set markers "no report"
set drc_report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
if {![file exists $drc_report]} {
  set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
}
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}

set summary [file join $::env(KCMP_BUILD) kerkrade_cmp_routed_summary.txt]
set out [open $summary w]
puts $out "Routed kerkrade_cmp, parasitics: $parasitics"
puts $out "Nets with pins but no wire: $unrouted"
puts $out "Detailed-route markers left ([file tail $drc_report]): $markers"
puts $out ""
set in [open [file join $::env(REPORTS_DIR) 6_final_timing.txt]]
puts $out [read $in]
close $in
close $out
utl::info FLW 980 "Routed summary written to $summary"
