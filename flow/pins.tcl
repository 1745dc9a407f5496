# Block pins by side, from the architecture's floorplan
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]

# Pins sit on the M4 and M5 track grids.
set track_offset 0.012
set track_pitch 0.048
set pin_depth 0.192

proc on_track {value} {
  global track_offset track_pitch
  set k [expr {round(($value - $track_offset) / $track_pitch)}]
  return [format %.3f [expr {$track_offset + $k * $track_pitch}]]
}

# Place a list of ports along one edge. Vertical edges take M4 pins,
# horizontal edges M5 pins. Each pin lies inside the die, touching its edge.
proc place_row {ports edge fixed start step} {
  global pin_depth kcmp_pin_rows
  set position $start
  foreach port $ports {
    set along [on_track $position]
    switch $edge {
      west       { set layer M4; set location [list [expr {$fixed + $pin_depth / 2}] $along]; set size [list $pin_depth 0.024] }
      notch_west { set layer M4; set location [list [expr {$fixed - $pin_depth / 2}] $along]; set size [list $pin_depth 0.024] }
      south      { set layer M5; set location [list $along [expr {$fixed + $pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
      notch_south { set layer M5; set location [list $along [expr {$fixed - $pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    lappend kcmp_pin_rows [list $port $edge $layer {*}$location]
    set position [expr {$position + $step}]
  }
}

proc bus {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Lane N, listed away from the notch's inner corner: data[31:0], marker,
# rx_clkN and rx_rstN_n in the middle, data[63:32].
proc lane_ports {lane} {
  return [concat [bus lane${lane}_data 0 31] lane${lane}_marker rx_clk$lane rx_rst${lane}_n [bus lane${lane}_data 32 63]]
}

set kcmp_pin_rows {}
set lane_pitch 0.24
set lane_gap 1.92
set corner_clearance 1.92

# Lanes 1 then 0 up the notch's west edge, lanes 2 then 3 east along its
# south edge, so the four lanes run in order round the inner corner.
set y [expr {$notch_y + $corner_clearance}]
place_row [lane_ports 1] notch_west $notch_x $y $lane_pitch
set y [expr {$y + 67 * $lane_pitch + $lane_gap}]
place_row [lane_ports 0] notch_west $notch_x $y $lane_pitch

set x [expr {$notch_x + $corner_clearance}]
place_row [lane_ports 2] notch_south $notch_y $x $lane_pitch
set x [expr {$x + 67 * $lane_pitch + $lane_gap}]
place_row [lane_ports 3] notch_south $notch_y $x $lane_pitch

# Trigger and core clock on the west edge, clock and reset at mid height
set trigger_ports [concat trig_pulse [bus trig_position 0 12] [bus trig_timestamp 0 47]]
set west_pitch 0.24
set middle [expr {$height / 2.0}]
place_row {core_clk core_rst_n} west 0 $middle $west_pitch
place_row $trigger_ports west 0 [expr {$middle - 1.92 - [llength $trigger_ports] * $west_pitch}] $west_pitch

# AHB-Lite, then test and scan, on the south edge of the west column
set ahb_ports [concat hclk hresetn ahb_hsel ahb_hwrite [bus ahb_htrans 1 0] [bus ahb_hsize 2 0] ahb_hready \
  ahb_hreadyout ahb_hresp [bus ahb_haddr 15 0] [bus ahb_hwdata 31 0] [bus ahb_hrdata 31 0]]
set test_ports [concat test_mode scan_en [bus scan_in 9 0] [bus scan_out 9 0]]
set south_pitch 0.384
set ahb_start [expr {$half_width / 2.0 - [llength $ahb_ports] * $south_pitch / 2.0}]
place_row $ahb_ports south 0 $ahb_start $south_pitch
place_row $test_ports south 0 [expr {$ahb_start - 4.0 - [llength $test_ports] * $south_pitch}] $south_pitch

# Every port must have been placed here. The pins are fixed, or the flow's
# own pin placer would move them at the start of placement.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[lsearch -index 0 -exact $kcmp_pin_rows [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "Ports without a side: $unplaced"
}

# Pin order for the PHY and top-level owners
set report [open [file join $::env(REPORTS_DIR) pin_order.txt] w]
puts $report [format "%-22s %-12s %-5s %10s %10s" port edge layer x_um y_um]
foreach row $kcmp_pin_rows {
  puts $report [format "%-22s %-12s %-5s %10.3f %10.3f" {*}$row]
}
close $report
