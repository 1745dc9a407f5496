# Checks on the globally placed design: constraints, macros, pins and supplies.
# Run through ORFS 'make run'. Exits non-zero on any failure.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(KCMP_ODB)
source $::env(KCMP_FLOW_DIR)/outline.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(KCMP_SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line] && [regexp -nocase {not found|no .* match|matches nothing} $line]} {
    fail "SDC: $line"
  }
}

# Unconstrained endpoints and other setup problems
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# Macros: placed and fixed, on the grid, inside the L, apart, and where
# and how the floorplan puts them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr macros
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 1 != 0} { fail "macro $name off the manufacturing grid" }
  }
  if {$x1 < $margin - 1e-6 || $y1 < $margin - 1e-6 || $x2 > $width - $margin + 1e-6 || $y2 > $height - $margin + 1e-6} {
    fail "macro $name outside the core: $x1 $y1 $x2 $y2"
  }
  if {$x2 > $notch_x - $margin + 1e-6 && $y2 > $notch_y - $margin + 1e-6} {
    fail "macro $name reaches into the notch: $x1 $y1 $x2 $y2"
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$x1 < $ox2 - 1e-6 && $ox1 < $x2 - 1e-6 && $y1 < $oy2 - 1e-6 && $oy1 < $y2 - 1e-6} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x1 $y1 $x2 $y2]
  set orientation [$inst getOrient]
  if {[regexp {u_ref_stream[./]u_bank([0-7])[./]} $name -> bank]} {
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    if {$orientation ne $expected} { fail "bank $bank is $orientation, not $expected" }
    if {$x1 < $notch_x - 1e-6 || $y2 > $notch_y - $margin + 1e-6} { fail "bank $bank is not in the east arm" }
  } elseif {$y2 < $height - $margin - 0.1} {
    fail "SRAM $name is not flush with the north edge"
  }
}
if {$macros != 11} {
  fail "$macros SRAM macros, expected 11"
}

# Supply pins: every cell's and macro's supply pin on VDD or VSS, and the
# fixed part of the grid (macros, taps) reaching the M9 pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

# Pin sides: lanes 0-1 on the notch's west edge and lanes 2-3 on its south
# edge within 40 um of the inner corner, trigger and core clock on the west
# edge, AHB-Lite, test and scan on the south edge of the west column
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
  if {[regexp {^(lane|rx_clk|rx_rst)([0-3])} $name -> kind lane]} {
    if {$lane < 2} {
      set ok [expr {abs($x2 - $notch_x) < 1e-3 && $y1 >= $notch_y && $y2 <= $notch_y + 40.0}]
    } else {
      set ok [expr {abs($y2 - $notch_y) < 1e-3 && $x1 >= $notch_x && $x2 <= $notch_x + 40.0}]
    }
  } elseif {[regexp {^(trig_|core_clk|core_rst_n)} $name]} {
    set ok [expr {$x1 < 1e-3}]
  } elseif {[regexp {^(ahb_|hclk|hresetn|scan_|test_mode)} $name]} {
    set ok [expr {$y1 < 1e-3 && $x2 <= $notch_x}]
  } else {
    set ok 0
  }
  if {!$ok} {
    fail "pin $name on the wrong side: $x1 $y1 $x2 $y2"
  }
}

if {[llength $failures]} {
  puts "ci-place: [llength $failures] failures"
  exit 1
}
puts "ci-place: constraints, macros, pins and supplies pass"
