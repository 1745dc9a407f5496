# Utilization over the L outline of the placed database, against the 53%
# that fixes the outline at RTL freeze. Run through scripts/run_check.
foreach name {KCMP_ODB KCMP_SYNTH_STAT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "outline_check: FAIL ($name is not set or not readable)"
    exit 1
  }
}
set utilization_limit 53.0
if {[info exists ::env(KCMP_UTILIZATION_LIMIT)]} { set utilization_limit $::env(KCMP_UTILIZATION_LIMIT) }
# The outline is rounded up to whole rows and sites, so the figure at
# freeze lies a little under the limit. Further under, the outline is too large.
set utilization_floor [expr {$utilization_limit - 0.5}]

read_db $::env(KCMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Die outline, from the polygon and not its bounding box
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend vertices [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
# The polygon may repeat its first point at the end
if {[llength $vertices] > 2 && [lrange $vertices 0 1] == [lrange $vertices end-1 end]} {
  set vertices [lrange $vertices 0 end-2]
}
set count [expr {[llength $vertices] / 2}]
set doubled 0.0
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  lassign [lrange $vertices [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
  lassign [lrange $vertices [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
  set doubled [expr {$doubled + $x1 * $y2 - $x2 * $y1}]
}
set outline_area [expr {abs($doubled) / 2.0}]
set box [$block getDieArea]
set box_width [expr {double([$box dx]) / $dbu}]
set box_height [expr {double([$box dy]) / $dbu}]
set box_area [expr {$box_width * $box_height}]
set northeast [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
set has_northeast 0
foreach {x y} $vertices {
  if {abs($x - [lindex $northeast 0]) < 1e-6 && abs($y - [lindex $northeast 1]) < 1e-6} { set has_northeast 1 }
}
if {$count != 6 || $has_northeast} {
  lappend failures "die outline of $count vertices[expr {$has_northeast ? " with its northeast corner" : ""}] is not an L with a northeast notch"
}

# Areas in the database
set macro_area 0.0
set macros 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
if {$macros != 11} {
  lappend failures "$macros macros, expected 11"
}

# Synthesized standard-cell area with every flop as its scan flop, the
# figure that the outline is sized from
set script [file join [file dirname [info script]] scan_area.py]
if {[catch {exec python3 $script $::env(KCMP_SYNTH_STAT)} scan_report]} {
  puts $scan_report
  puts "outline_check: FAIL (scan_area.py did not read $::env(KCMP_SYNTH_STAT))"
  exit 1
}
if {![regexp -line {^cell_area ([0-9.]+)$} $scan_report -> freeze_area]} {
  puts "outline_check: FAIL (no cell_area line from scan_area.py)"
  exit 1
}

set freeze [expr {100.0 * ($freeze_area + $macro_area) / $outline_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $outline_area}]
set freeze_box [expr {100.0 * ($freeze_area + $macro_area) / $box_area}]
puts [format "Outline %.3f x %.3f um bounding box, L of %d vertices" $box_width $box_height $count]
puts [format "%-44s %10s %10s %9s" "" cells_um2 area_um2 util_pct]
puts [format "%-44s %10.1f %10.1f %9.2f" "synthesized with scan, over the L (judged)" $freeze_area $outline_area $freeze]
puts [format "%-44s %10.1f %10.1f %9.2f" "synthesized with scan, over the bounding box" $freeze_area $box_area $freeze_box]
puts [format "%-44s %10.1f %10.1f %9.2f" "placed, taps and ties included, over the L" $placed_area $outline_area $placed]
puts [format "Macros %d, %.1f um2. Judged against %.1f%% to %.1f%%" $macros $macro_area $utilization_floor $utilization_limit]

if {$freeze > $utilization_limit} {
  lappend failures [format "utilization %.2f%% over %.1f%%: the outline needs recomputing from the synthesized area" $freeze $utilization_limit]
}
if {$freeze < $utilization_floor} {
  lappend failures [format "utilization %.2f%% under %.1f%%: the outline is larger than the 53%% rule gives" $freeze $utilization_floor]
}
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "outline_check: FAIL ([llength $failures] problems)"
  exit 1
}
puts [format "outline_check: PASS (%.2f%% over the L)" $freeze]
