# core_clk gated branches against the register tree
# The tree builder balances the branches below the clock gates coarsely: the
# 48 skew-store gates' registers came out about 45 ps ahead of the ungated
# registers, which set most of the tree's skew and the hold misses between the
# two. Each gated branch that is early gets a short chain of buffers at its
# gate's clock input, one buffer a round, until its registers' mean arrival
# is within half a buffer of the ungated registers' mean. A register-tree
# leaf whose registers arrive far after that mean is tried on nearer tree nets
# and kept on the one that brings it closest.
# Needs the SDC read with ::clock_tree_built set.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set balance_clock core_clk
set balance_cell BUFx2_ASAP7_75t_L
set balance_rounds 5
set balance_max_chain 6
set late_limit 30.0
set leaf_candidates 8

# Pins are keyed by their database names (escaped brackets) and timed by
# their timer objects, held in ::register_pins.
proc balance_arrival {pin_name} {
  set pin [dict get $::register_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {[catch {expr {abs($arrival) < 1e6}} finite] || !$finite} { return "" }
  return $arrival
}

proc balance_mean {values} {
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_clock_cell {inst} {
  return [regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers, inverters and gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      if {[is_clock_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# A clock buffer whose input traces back to the port through buffers only
# (cts_sram_clocks.tcl uses it too)
proc ungated_from_port {inst port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

proc branch_mean {pins} {
  return [balance_mean [lsearch -all -inline -not [lmap pin $pins {balance_arrival $pin}] {}]]
}

# Gates on the clock and the registers below each
sta::worst_slack -max
set registers {}
set ::register_pins {}
foreach pin [all_registers -clock [get_clocks $balance_clock] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict set registers $name 1
  dict set ::register_pins $name $pin
}
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set pins [lmap pin [clock_sinks [$output getNet]] {expr {[dict exists $registers $pin] ? $pin : [continue]}}]
  if {![llength $pins]} continue
  dict set gates [$inst getName] $pins
  foreach pin $pins { dict set gated $pin 1 }
}
set ungated [lmap pin [dict keys $registers] {expr {[dict exists $gated $pin] ? [continue] : $pin}}]
set target [branch_mean $ungated]
utl::info FLW 970 [format "%s: %d gates over %d registers, %d ungated registers, ungated mean %.1f ps" \
  $balance_clock [dict size $gates] [dict size $gated] [llength $ungated] $target]

proc arrival_spread {pins} {
  set values [lsearch -all -inline -not [lmap pin $pins {balance_arrival $pin}] {}]
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [balance_mean $values]]
}
lassign [arrival_spread [dict keys $registers]] low high mean
utl::info FLW 971 [format "%s registers before balancing: %.1f to %.1f ps, mean %.1f ps" $balance_clock $low $high $mean]

# Delay chains at the early gates
set chains {}
set buffer_delay 15.0
set counter 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set added 0
  set before {}
  dict for {gate pins} $gates {
    set early [expr {$target - [branch_mean $pins]}]
    dict set before $gate $early
    if {$early < $buffer_delay / 2.0} continue
    if {[dict exists $chains $gate] && [llength [dict get $chains $gate]] >= $balance_max_chain} continue
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] ok x y
    set name clock_balance_$counter
    incr counter
    set buffer [odb::dbInst_create $block [$db findMaster $balance_cell] $name]
    $buffer setLocation [expr {$x - 2 * [[$buffer getMaster] getWidth]}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    dict lappend chains $gate $name
    incr added
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  # Measured delay of one buffer, from the gates that got one this round
  set gains {}
  dict for {gate pins} $gates {
    set early [expr {$target - [branch_mean $pins]}]
    set gain [expr {[dict get $before $gate] - $early}]
    if {$gain > 1.0} { lappend gains $gain }
  }
  if {[llength $gains]} { set buffer_delay [balance_mean $gains] }
  lassign [arrival_spread [dict keys $registers]] low high mean
  utl::info FLW 972 [format "Gate balancing round %d: %d buffers, %.1f ps a buffer, registers %.1f to %.1f ps, mean %.1f ps" \
    $round $added $buffer_delay $low $high $mean]
  if {!$added} break
}

# Late register-tree leaves
# A leaf is tried on the ungated tree nets whose drivers lie nearest it, and
# stays on the one whose registers come nearest the target.
set leaves {}
foreach pin $ungated {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [file tail $pin]] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_cell $driver]} continue
  dict lappend leaves [$driver getName] $pin
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$inst getName]]} continue
  if {![ungated_from_port $inst $balance_clock]} continue
  lappend tree_nets $net
}
set moved 0
dict for {leaf pins} $leaves {
  set late [expr {[branch_mean $pins] - $target}]
  if {$late <= $late_limit} continue
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  set original [$input getNet]
  lassign [$input getAvgXY] ok lx ly
  set nearest {}
  foreach net $tree_nets {
    if {$net eq $original || $net eq [[$inst findITerm Y] getNet]} continue
    lassign [[[net_driver $net] findITerm Y] getAvgXY] ok dx dy
    lappend nearest [list [expr {abs($dx - $lx) + abs($dy - $ly)}] $net]
  }
  set best [list [expr {abs($late)}] $original]
  foreach candidate [lrange [lsort -integer -index 0 $nearest] 0 [expr {$leaf_candidates - 1}]] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    sta::worst_slack -max
    set miss [expr {abs([branch_mean $pins] - $target)}]
    if {$miss < [lindex $best 0]} { set best [list $miss $net] }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  sta::worst_slack -max
  if {[lindex $best 1] ne $original} { incr moved }
  utl::info FLW 973 [format "Leaf %s: %+.1f ps from the ungated mean, now %+.1f ps on %s" \
    $leaf $late [expr {[branch_mean $pins] - $target}] [[lindex $best 1] getName]]
}

sta::worst_slack -max
lassign [arrival_spread [dict keys $registers]] low high mean
utl::info FLW 974 [format "%s registers after balancing: %.1f to %.1f ps (skew %.1f ps), mean %.1f ps, %d balance buffers, %d leaves moved" \
  $balance_clock $low $high [expr {$high - $low}] $mean $counter $moved]
