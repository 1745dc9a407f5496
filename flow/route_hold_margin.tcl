# Hold margin for the detailed router
# Detailed routing shortens the clock nets less on some branches than global
# routing predicts, so a hop between two branches loses hold slack that the
# global-route repair could not see. Compared endpoint by endpoint on r08
# (fast corner, global-route estimate against extraction after routing):
#
#   SRAM inputs                                 min -18.2 ps
#   skew-store scan inputs launched elsewhere   min -17.0 ps
#   every other endpoint (12,169)               min  -6.2 ps, 0.1% below -4.7
#
# Each endpoint under its class's margin at either corner gets a delay buffer
# in front of its pin while its setup slack at the slow corner is 40 ps or
# more, in rounds with the global routes brought up to date in between. This
# is the route stage's only hold repair, so a round can meet misses of 30 ps
# and more after the clock trees, each round adding a buffer.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) delay_buffer.tcl]

set margin_macro 19.0
set margin_cross 17.0
set margin_other 6.0
set margin_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set margin_rounds 6
set margin_buffer_limit 3000

proc route_margin {endpoint startpoint} {
  if {[string match */u_macro/* $endpoint]} { return $::margin_macro }
  if {[string match u_deskew/g_store*/SI $endpoint] && ![string match *u_skew_store* $startpoint]} {
    return $::margin_cross
  }
  return $::margin_other
}

set resistance_aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
set margin_buffers 0
for {set round 0} {$round < $margin_rounds} {incr round} {
  set short {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin_macro \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set endpoint [get_full_name $pin]
      if {[get_property $path slack] < [route_margin $endpoint [get_full_name [get_property $path startpoint]]]} {
        dict set short $endpoint $pin
      }
    }
  }
  # Setup first, on the timing before any buffer
  set targets {}
  set kept 0
  dict for {endpoint pin} $short {
    set setup [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 40.0} {
      incr kept
      continue
    }
    # Output ports have no instance pin to buffer
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    lappend targets $iterm
  }
  set buffered 0
  global_route -start_incremental
  foreach iterm $targets {
    if {$margin_buffers >= $margin_buffer_limit} break
    insert_delay_buffer $iterm $margin_cell route_margin_$margin_buffers
    incr margin_buffers
    incr buffered
  }
  detailed_placement
  global_route -end_incremental {*}$resistance_aware \
    -congestion_report_file [file join $::env(REPORTS_DIR) congestion_route_margin.rpt]
  estimate_parasitics -global_routing
  utl::info FLW 970 "Route margin round $round: [dict size $short] endpoints under their margin, $buffered buffered, $kept kept for setup"
  if {!$buffered} break
}
global_connect
utl::info FLW 971 "Route margin: $margin_buffers buffers, placement [check_placement -verbose]"
