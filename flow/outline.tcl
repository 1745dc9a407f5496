# Kerkrade-CMP outline and macro frame, in um
#
# Recompute at RTL freeze: set cell_area to the synthesized standard-cell
# area with scan flops (report from 'make outline'), then rerun the flow.
# Everything else below follows from it.

# Synthesis of the full RTL: 8,098.6 um2 of cells, and 12,660 flops that
# grow by 1,107.5 um2 as SDFH scan flops of drive 2 and up
set cell_area 9206.1

# Report mode only: 'tclsh outline.tcl AREA' shows the outline for AREA
if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl" && [llength $::argv]} {
  set cell_area [lindex $::argv 0]
}

# ASAP7 grid
set site_width 0.054
set row_height 0.27

# Macro pins sit on the M4 tracks (0.048 um pitch) only when the macro's y
# is a multiple of 0.048, so macros are snapped inward to it.
set macro_pitch 0.048
set margin 0.54

# Rows stop this far from a macro edge (no halo inside the bank row)
set row_halo 0.5

# Macros (fakeram LEF sizes)
set bank_width 16.72
set bank_height 84.0
set small_width 16.72
set small_height 42.0
set macro_area [expr {8 * $bank_width * $bank_height + 3 * $small_width * $small_height}]

# Bank row: four facing pairs with a 5 um pin channel each, 1 um between
# the backs of neighbouring pairs, no halo inside the row.
# 4 * (2 * 16.72 + 5) + 3 * 1 = 156.76
set channel 5.0
set pair_gap 1.0
set pair_width [expr {2 * $bank_width + $channel}]
set bank_row_length [expr {4 * $pair_width + 3 * $pair_gap}]

# Arm height: core margin, banks, row strip, core margin. The strip is
# 6 um rounded up so that banks plus strip fill whole rows (334 rows).
set strip [expr {ceil(($bank_height + 6.0) / $row_height) * $row_height - $bank_height}]
set arm_height [expr {$margin + $bank_height + $strip + $margin}]

# Width: the notch is half the width, and the arm under it holds the
# bank row and the east core margin. At least 312 um. W/2 on the site grid.
set half_width [expr {max(156.0, $bank_row_length + $margin)}]
set half_width [expr {ceil($half_width / $site_width - 1e-6) * $site_width}]

# Area rule: cells plus macros at 53% of the L.
#   L = arm_height * W + (W / 2) * d
# d on the row grid. If d > H / 2 the notch would leave the northeast
# quarter, so W grows instead (one site pair at a time).
set utilization 0.53
set l_area [expr {($cell_area + $macro_area) / $utilization}]
while 1 {
  set width [expr {2 * $half_width}]
  set depth [expr {($l_area - $arm_height * $width) / $half_width}]
  set depth [expr {max(0.0, ceil($depth / $row_height - 1e-6) * $row_height)}]
  set height [expr {$arm_height + $depth}]
  if {$depth <= $height / 2.0} break
  set half_width [expr {$half_width + $site_width}]
}

# Die: L polygon, counter-clockwise from the origin; the notch is the
# northeast corner (x > W/2, y > arm_height).
set width [format %.3f $width]
set half_width [format %.3f $half_width]
set height [format %.3f $height]
set arm_height [format %.3f $arm_height]
set depth [format %.3f $depth]
set notch_x $half_width
set notch_y $arm_height
set die_polygon [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_polygon {}
foreach {x y} [list \
  $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]] {
  lappend core_polygon [format %.3f $x] [format %.3f $y]
}
set die_bbox [list 0 0 $width $height]
set die_area_um2 [expr {$arm_height * $width + $half_width * $depth}]

# Bank row: pair 0 at the inner corner, on the core's south edge.
# Bank 2p faces east (MY), bank 2p+1 faces west (R0).
set bank_y [format %.3f [expr {ceil($margin / $macro_pitch - 1e-6) * $macro_pitch}]]
proc bank_origin {bank} {
  global notch_x pair_width pair_gap bank_width channel bank_y
  set pair [expr {$bank / 2}]
  set x [expr {$notch_x + $pair * ($pair_width + $pair_gap)}]
  if {$bank % 2} {
    set x [expr {$x + $bank_width + $channel}]
  }
  return [list [format %.3f $x] $bank_y]
}
proc channel_box {pair} {
  global notch_x pair_width pair_gap bank_width channel bank_y bank_height
  set x [expr {$notch_x + $pair * ($pair_width + $pair_gap) + $bank_width}]
  return [list [format %.3f $x] $bank_y [format %.3f [expr {$x + $channel}]] [expr {$bank_y + $bank_height}]]
}

# Small SRAMs flush with the north core edge. The log RAM sits at the
# west edge facing east. The two mask RAMs face each other across an
# 8 um pin channel, 30 um short of the notch's west edge.
set small_y [format %.3f [expr {floor(($height - $margin - $small_height) / $macro_pitch + 1e-6) * $macro_pitch}]]
set mask_channel 8.0
set mask_east [expr {$notch_x - 30.0}]
set mask1_x [format %.3f [expr {$mask_east - $small_width}]]
set mask0_x [format %.3f [expr {$mask1_x - $mask_channel - $small_width}]]
set log_x $margin

# Report
if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
  puts [format "cell area %.1f um2, macros %.2f um2, L target %.1f um2" $cell_area $macro_area $l_area]
  puts [format "W %.3f  H %.3f  arm %.2f  notch %.3f x %.2f  L %.1f um2" \
    $width $height $arm_height $half_width $depth $die_area_um2]
  puts "die polygon: $die_polygon"
}
