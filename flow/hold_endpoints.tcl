# Buffers in front of the hold endpoints that repair_timing left
# Each endpoint under 0 ps at the fast corner gets a buffer in front of its
# pin, one a round, while its setup slack at the slow corner is 40 ps or
# more, at most four rounds and 300 buffers. Used by the ECO stage after its
# hold repair.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) delay_buffer.tcl]
set block [ord::get_db_block]
set endpoint_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set endpoint_buffers 0
set endpoint_buffer_limit 300
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  set endpoints [lsort -unique $endpoints]
  if {![llength $endpoints]} break
  set buffered 0
  foreach pin $endpoints {
    if {$endpoint_buffers >= $endpoint_buffer_limit} break
    set setup [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 40.0} continue
    # Output ports have no instance pin to buffer
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    insert_delay_buffer $iterm $endpoint_cell eco_hold_$endpoint_buffers
    incr endpoint_buffers
    incr buffered
  }
  utl::info FLW 995 "ECO hold round $round: [llength $endpoints] endpoints under 0 ps at the fast corner, $buffered buffered"
  if {!$buffered} break
}

