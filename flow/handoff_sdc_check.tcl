# Hand-off SDC against its source (make handoff). Read without sign-off's
# helper, the hand-off SDC must time every port path as the source did, but
# for the documented move from the register nearest the mean to the mean
# itself.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_MODE KCMP_HANDOFF_SDC KCMP_PORT_SLACKS KCMP_CLOCK_ARRIVALS KCMP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set tolerance 1.0

source [file join $::env(KCMP_FLOW_DIR) handoff_setup.tcl]
source [file join $::env(KCMP_FLOW_DIR) handoff_ports.tcl]
read_sdc $::env(KCMP_HANDOFF_SDC)

foreach row [read_rows $::env(KCMP_CLOCK_ARRIVALS)] {
  lassign $row name mean early late pin source_early source_late
  set arrival($name) [list $mean $source_early $source_late]
}

# The hand-off slack less the source slack, for a port delay on a twin
proc expected_move {kind side clock} {
  if {![regexp {^(.*)_at_registers$} $clock -> base]} { return 0.0 }
  lassign $::arrival($base) mean early late
  switch "$kind $side" {
    "from_input max" { return [expr {$late - $mean}] }
    "from_input min" { return [expr {$mean - $early}] }
    "to_output max" { return [expr {$mean - $late}] }
    "to_output min" { return [expr {$early - $mean}] }
  }
}

set source_rows [dict create]
foreach row [read_rows $::env(KCMP_PORT_SLACKS)] {
  lassign $row kind side pin clock slack
  dict set source_rows "$kind $side $pin" [list $clock $slack]
}
set handoff_rows [dict create]
foreach row [port_slacks] {
  lassign $row kind side pin clock slack
  dict set handoff_rows "$kind $side $pin" [list $clock $slack]
}

set failures {}
set largest 0.0
dict for {key source_row} $source_rows {
  lassign $source_row source_clock source_slack
  if {![dict exists $handoff_rows $key]} {
    lappend failures "$key: no path with the hand-off SDC"
    continue
  }
  lassign [dict get $handoff_rows $key] clock slack
  if {[regsub {_at_registers$} $clock {}] ne $source_clock} {
    lappend failures "$key: clock $clock, against $source_clock in the source"
    continue
  }
  lassign $key kind side
  set offset [expr {$slack - $source_slack - [expected_move $kind $side $clock]}]
  if {abs($offset) > abs($largest)} { set largest $offset }
  if {abs($offset) > $tolerance} {
    lappend failures [format "%s: %.1f ps against %.1f ps from the source, %.1f ps off the expected move" \
      $key $slack $source_slack $offset]
  }
}
dict for {key row} $handoff_rows {
  if {![dict exists $source_rows $key]} {
    lappend failures "$key: a path that the source SDC does not time"
  }
}

set mode $::env(KCMP_MODE)
set summary [format "%-6s %s  %5d port paths, largest error %+.2f ps, %d over %.1f ps" \
  $mode $corner [dict size $source_rows] $largest [llength $failures] $tolerance]
set report [open $::env(KCMP_REPORT) w]
puts $report $summary
foreach failure [lrange $failures 0 19] {
  puts $report "  $failure"
  puts "  $failure"
}
close $report
if {[llength $failures]} {
  puts "handoff_sdc_check $mode $corner: FAIL ([llength $failures] port paths differ from the source SDC)"
  exit 1
}
puts "handoff_sdc_check $mode $corner: PASS ($summary)"
