# Bank read mux stages into their pin channels, after global placement
# The global placer diverges on a region that sits between macros, and the
# legalizer cannot clear other cells out of a fenced channel, so each stage's
# cells are moved into their channel here and legalized where they land.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

for {set pair 0} {$pair < 4} {incr pair} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "u_ref_stream\[./\]u_read_mux_stage$pair\[./\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 905 "No cells found for read mux stage $pair"
  }
  lassign [channel_box $pair] x1 y1 x2 y2
  set left [expr {round(($x1 + $row_halo) * $dbu)}]
  set right [expr {round(($x2 - $row_halo) * $dbu)}]
  set bottom [expr {round($y1 * $dbu)}]
  set top [expr {round($y2 * $dbu)}]

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $left), $right - [$master getWidth])}]
    set y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
    $inst setLocation $x $y
  }
  set fill [expr {100.0 * $area / (($right - $left) * ($top - $bottom) / double($dbu * $dbu))}]
  utl::info FLW 906 [format "Read mux stage %d: %d cells, %.1f um2, %.0f%% of its channel" $pair [llength $members] $area $fill]
}

# Buffers that timing-driven placement added take their supplies here
global_connect
