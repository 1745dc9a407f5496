# Lane pin order for the PHY owner (make handoff): every lane pin with its
# edge, layer and position on the final layout, as a plain table, and the
# compact table of doc/integration.rst, which must match the layout.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_ODB KCMP_LANE_PINS KCMP_LANE_TABLE KCMP_INTEGRATION_DOC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]
read_db $::env(KCMP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Each lane in index order, then its marker, clock and reset
proc lane_ports {lane} {
  set ports {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "lane${lane}_data\[$bit\]"
  }
  return [concat $ports lane${lane}_marker rx_clk$lane rx_rst${lane}_n]
}

set failures {}
set rows {}
set sizes {}
foreach lane {0 1 2 3} {
  foreach port [lane_ports $lane] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      lappend failures "$port: not one pin in the layout"
      continue
    }
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    if {[llength $boxes] != 1} {
      lappend failures "$port: [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[um [$box xMax]] == $notch_x && $y > $notch_y && $y < $height} {
      set edge notch_west
      set size "[um [$box getDY]] [um [$box getDX]]"
    } elseif {[um [$box yMax]] == $notch_y && $x > $notch_x && $x < $width} {
      set edge notch_south
      set size "[um [$box getDX]] [um [$box getDY]]"
    } else {
      lappend failures "$port: at ($x, $y) um, on neither inner edge of the notch"
      continue
    }
    lappend sizes $size
    lappend rows [list $port $lane $edge $layer $x $y]
  }
}
if {[llength [lsort -unique $sizes]] > 1} {
  lappend failures "lane pins of different sizes: [lsort -unique $sizes]"
}

# Plain table, every pin in order away from the notch's inner corner: up
# the west edge, then east along the south edge
set ordered [concat \
  [lsort -real -index 5 [lsearch -all -inline -index 2 -exact $rows notch_west]] \
  [lsort -real -index 4 [lsearch -all -inline -index 2 -exact $rows notch_south]]]
set file [open $::env(KCMP_LANE_PINS) w]
puts $file "# Lane pins of kerkrade_cmp on the final layout, pin centres in um,"
puts $file "# each pin [lindex $sizes 0 0] um wide and [lindex $sizes 0 1] um deep from its edge into the block"
puts $file [format "%-16s %4s %-12s %-5s %9s %9s" port lane edge layer x_um y_um]
foreach row $ordered {
  puts $file [format "%-16s %4s %-12s %-5s %9s %9s" {*}$row]
}
close $file

# Compact table for doc/integration.rst: per lane, its edge, its first and
# last data pin and the marker, clock and reset between them. Positions are
# along the edge, without trailing zeros.
proc position {port} {
  set row [lsearch -inline -index 0 -exact $::rows $port]
  return [trimmed [lindex $row [expr {[lindex $row 2] eq "notch_west" ? 5 : 4}]]]
}
proc trimmed {value} {
  return [expr {$value + 0}]
}
set table {}
lappend table ".. list-table::"
lappend table "   :header-rows: 1"
lappend table ""
lappend table "   * - lane"
lappend table "     - edge"
lappend table "     - first pin"
lappend table "     - last pin"
lappend table "     - marker, clock, reset"
foreach lane {1 0 2 3} {
  set first [lsearch -inline -index 0 -exact $rows "lane${lane}_data\[0\]"]
  if {$first eq ""} continue
  lassign $first port - edge layer x y
  if {$edge eq "notch_west"} {
    set edge_text "notch west, x = [trimmed $x] um"
    set axis y
  } else {
    set edge_text "notch south, y = [trimmed $y] um"
    set axis x
  }
  set middle [lmap port [list lane${lane}_marker rx_clk$lane rx_rst${lane}_n] {position $port}]
  lappend table "   * - $lane"
  lappend table "     - $edge_text"
  lappend table "     - ``lane${lane}_data\[0\]`` at $axis = [position "lane${lane}_data\[0\]"] um"
  lappend table "     - ``lane${lane}_data\[63\]`` at $axis = [position "lane${lane}_data\[63\]"] um"
  lappend table "     - $axis = [join $middle {, }] um"
}
set table [join $table \n]
set file [open $::env(KCMP_LANE_TABLE) w]
puts $file $table
close $file

set file [open $::env(KCMP_INTEGRATION_DOC)]
set doc [read $file]
close $file
if {[string first $table $doc] < 0} {
  lappend failures "the lane pin table of $::env(KCMP_INTEGRATION_DOC) is not the layout's, which is in $::env(KCMP_LANE_TABLE)"
}

foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "lane_pins: FAIL ([llength $failures] problems)"
  exit 1
}
puts "lane_pins: PASS ([llength $rows] lane pins)"
