# Abstract LEF of the block for the top level (make handoff). OpenROAD's
# abstract writer gives the pins as the layout has them, but obstructs the
# whole bounding box on every layer, the lane PHY's notch included, and
# writes no OVERLAP shape. Its pins are kept and the obstructions replaced:
# the L as OVERLAP and on M1 to M7, and the block's own supply straps on M8.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_ODB KCMP_ABSTRACT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]
read_db $::env(KCMP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The layout must have the outline that flow/outline.tcl gives
set die [$block getDieArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {double($value) / $units}]}]
if {$die_um ne [lmap value $die_bbox {format %.3f $value}]} {
  puts "FAIL: the database's die $die_um is not the outline's bounding box $die_bbox"
  exit 1
}

set written [file rootname $::env(KCMP_ABSTRACT)].written.lef
write_abstract_lef -bloat_occupied_layers $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0} {
  puts "FAIL: the abstract writer gave no OBS section"
  exit 1
}
set pins [string range $text 0 $obstructions]

set polygon [join [lmap value $die_polygon {format %.3f $value}]]
set lines {}
lappend lines "  OBS"
foreach layer {OVERLAP M1 M2 M3 M4 M5 M6 M7} {
  lappend lines "    LAYER $layer ;"
  lappend lines "      POLYGON $polygon ;"
}

# Supply straps on M8, which the top level must not cross with its own
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $units}]}]
    }
  }
}
if {![llength $straps]} {
  puts "FAIL: no supply strap on M8"
  exit 1
}
lappend lines "    LAYER M8 ;"
foreach strap [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $straps]]] {
  lappend lines "      RECT [join $strap] ;"
}
lappend lines "  END"
lappend lines "END kerkrade_cmp"
lappend lines ""
lappend lines "END LIBRARY"

set file [open $::env(KCMP_ABSTRACT) w]
puts -nonewline $file $pins
puts $file [join $lines \n]
close $file
puts "handoff_abstract: PASS ([llength [$block getBTerms]] pins, [llength $straps] M8 straps)"
