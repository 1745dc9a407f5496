# Which cell masters lie under a detailed-route marker report's markers,
# against their share of the placed standard-cell area. Diagnostic only.
# KCMP_ODB is the routed or global-routed database, KCMP_DRC_REPORT the report.
foreach name {KCMP_ODB KCMP_DRC_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "drc_marker_cells: FAIL ($name is not set or not readable)"
    exit 1
  }
}
read_db $::env(KCMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by 1 um bin, and area per master family (drive and Vt dropped)
proc family {master} {
  regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} $master {} name
  return $name
}
set total_area 0.0
set area_of {}
set count_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set name [family [$master getName]]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {![dict exists $area_of $name]} { dict set area_of $name 0.0 }
  dict set area_of $name [expr {[dict get $area_of $name] + $area}]
  set total_area [expr {$total_area + $area}]
  for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
    for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} {
      lappend bins($x,$y) [list $box $name]
    }
  }
}

set in [open $::env(KCMP_DRC_REPORT)]
set markers 0
set over_cell 0
while {[gets $in line] >= 0} {
  if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
  incr markers
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set found ""
  set key "[expr {$x / $dbu}],[expr {$y / $dbu}]"
  if {[info exists bins($key)]} {
    foreach entry $bins($key) {
      lassign $entry box name
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found $name
        break
      }
    }
  }
  if {$found eq ""} { set found "(no cell)" } else { incr over_cell }
  dict incr count_of $found
}
close $in
if {$markers == 0} {
  puts "drc_marker_cells: FAIL (no markers parsed from $::env(KCMP_DRC_REPORT))"
  exit 1
}
puts [format "%d markers, %d over a standard cell" $markers $over_cell]
puts [format "%-16s %8s %8s %10s" family markers share area_share]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $count_of] {
  set share [expr {100.0 * $count / $markers}]
  set area_share [expr {[dict exists $area_of $name] ? 100.0 * [dict get $area_of $name] / $total_area : 0.0}]
  puts [format "%-16s %8d %7.1f%% %9.1f%%" $name $count $share $area_share]
}
