# Scan chain stitching by location, on a placed database before the clock trees
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Clock root of a register clock pin, through clock gates and buffers
proc scan_clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [scan_clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      return [scan_clock_root [[$inst findITerm A] getNet]]
    }
    utl::error FLW 929 "Clock net [$net getName] is driven by $master [$inst getName]"
  }
  utl::error FLW 931 "Clock net [$net getName] has no driver"
}

# Scan registers by clock
# Chains 0 to 4 share core_clk by location, chain 5 + N is lane N's rx_clkN
# and chain 9 is hclk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set registers {}
foreach clock [lsort -unique $chain_clocks] { dict set registers $clock {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $registers $clock]} {
    utl::error FLW 932 "Scan register [$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend registers $clock $inst
}

# Synchronizer pairs
# A synchronizer's first stage must feed its second stage and nothing else,
# also in shift, so each first stage is followed directly by the register
# that it feeds, and no chain starts or ends on it. The second stage is
# found by tracing the first stage's output through the reset gating.
proc scan_register_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_register_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set second_stage {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match */u_*_sync/stage1_q* [$inst getName]]} continue
  set loads [scan_register_loads [[$inst findITerm QN] getNet] 3]
  if {[llength $loads] != 1} {
    utl::error FLW 933 "Synchronizer first stage [$inst getName] feeds [llength $loads] registers"
  }
  set second [lindex $loads 0]
  if {[scan_clock_root [[$second findITerm CLK] getNet]] ne [scan_clock_root [[$inst findITerm CLK] getNet]]} {
    utl::error FLW 939 "Synchronizer stages [$inst getName] and [$second getName] have different clocks"
  }
  dict set second_stage $inst $second
  incr first_stages
}

# Serpentine order of a group of placement units
# Rows are taken in bands whose height balances the crossings between bands
# against the steps inside them. The left half is walked upward and the
# right half downward, so a chain starts and ends at the south edge, where
# the scan ports are.
proc scan_serpentine {units band} {
  set xs {}
  foreach unit $units { lappend xs [lindex $unit 1] }
  set xs [lsort -real $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set left {}
  set right {}
  foreach unit $units {
    if {[lindex $unit 1] < $middle} { lappend left $unit } else { lappend right $unit }
  }
  set order {}
  foreach half [list $left $right] direction {up down} {
    set bands {}
    foreach unit $half {
      dict lappend bands [expr {int(floor([lindex $unit 2] / $band))}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set rightward [expr {$direction eq "up"}]
    foreach key $keys {
      set members [lsort -real -index 1 [dict get $bands $key]]
      if {!$rightward} { set members [lreverse $members] }
      lappend order {*}$members
      set rightward [expr {!$rightward}]
    }
  }
  return $order
}

# Placement units: a register, or a synchronizer's two stages
proc scan_units {insts second_stage dbu} {
  set seconds [dict values $second_stage]
  set units {}
  foreach inst $insts {
    if {[lsearch -exact $seconds $inst] >= 0} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
    lappend units [list $members [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $units
}

proc scan_band {units row_height} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 1]
    lappend ys [lindex $unit 2]
  }
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  # Bands of height h cost about area / h in crossings and units * h / 3 in
  # steps, least at h = sqrt(3 * area / units). Each half has half of both.
  set rows [expr {round(sqrt(3.0 * $area / [llength $units]) / $row_height)}]
  return [expr {max(1, $rows) * $row_height}]
}

proc scan_pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Chain order
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set units [scan_units [dict get $registers $clock] $second_stage $dbu]
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set first_chain [lsearch -exact $chain_clocks $clock]

  # Equal shares of registers in slices from west to east
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 0]] }
  set units [lsort -real -index 1 $units]
  set taken 0
  set part {}
  set chain $first_chain
  foreach unit $units {
    lappend part $unit
    incr taken [llength [lindex $unit 0]]
    if {$chain < $first_chain + $count - 1 && $taken >= round($total * ($chain - $first_chain + 1) / double($count))} {
      dict set chains $chain $part
      set part {}
      incr chain
    }
  }
  dict set chains $chain $part
}

# The shift check reads the order and lengths from scan_chains.txt
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
file mkdir $report_dir
set report [open [file join $report_dir scan_chains.txt] w]
puts $report "# Scan chains written by flow/scan_stitch.tcl"
puts $report "# chain clock length polarity wire_um first last"
set listing {}

set stitched 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set units [dict get $chains $chain]
  set units [scan_serpentine $units [scan_band $units $row_height]]

  # A synchronizer never begins a chain
  set head 0
  while {$head < [llength $units] && [llength [lindex $units $head 0]] == 2} { incr head }
  if {$head == [llength $units]} {
    utl::error FLW 934 "Chain $chain holds only synchronizers"
  }
  set units [linsert [lreplace $units $head $head] 0 [lindex $units $head]]

  set insts {}
  foreach unit $units { lappend insts {*}[lindex $unit 0] }

  # Stitch SI to the previous QN, from scan_in to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set wire 0.0
  set last_location [scan_pin_location $scan_in]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    set wire [expr {$wire + (abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])) / double($dbu)}]
    set last_location [list $x $y]
    lappend listing [list $chain [$inst getName]]
  }

  # The RTL ties scan_out low. The tie cell goes, and a buffer at the last
  # register drives the port, so the functional net keeps its own load.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 935 "scan_out\[$chain\] is driven by [$inst getName]"
    }
  }
  set last [lindex $insts end]
  regexp {_ASAP7_75t_(.+)$} [[$last getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}$last_location
  $buffer setPlacementStatus PLACED
  lassign [scan_pin_location $scan_out] x y
  set wire [expr {$wire + (abs($x - [lindex $last_location 0]) + abs($y - [lindex $last_location 1])) / double($dbu)}]

  set length [llength $insts]
  incr stitched $length
  puts $report [format "chain %d %s %d %s %.0f %s %s" $chain [lindex $chain_clocks $chain] $length \
    [expr {$length % 2 ? "inverting" : "true"}] $wire [[lindex $insts 0] getName] [$last getName]]
  utl::info FLW 936 [format "Scan chain %d on %s: %d registers, %.0f um" $chain [lindex $chain_clocks $chain] $length $wire]
}

foreach entry $listing {
  puts $report "register [lindex $entry 0] [lindex $entry 1]"
}
close $report

# Every scan register on a chain, none left on the ground tie
set left 0
foreach iterm [[$block findNet VSS] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { incr left }
}
set registers_total 0
dict for {clock insts} $registers { incr registers_total [llength $insts] }
utl::info FLW 937 "Scan stitch: $stitched of $registers_total registers in [llength $chain_clocks] chains, $first_stages synchronizer pairs kept together, $left SI pins left on VSS"
if {$left || $stitched != $registers_total} {
  utl::error FLW 938 "Scan stitch left registers off the chains"
}
global_connect
