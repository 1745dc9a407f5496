# SRAM clock buffers, hung on the core_clk register tree after it is built
# The eight reference banks get a spine in the row strip above the bank row:
# one driver at the strip's west end and a leaf buffer over each pin channel
# for the two banks that face it. The three small SRAMs each get one buffer
# at their clock pin. Each driver is tapped from the ungated register-tree
# net whose arrival brings its SRAM pins nearest the registers' mean
# arrival, in a few rounds, since each round measures the branch delay.
# Needs the SDC read with ::clock_tree_built set.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  set arrival [sta::time_sta_ui [$path arrival]]
  # Pins that no clock edge reaches read as infinite or not a number
  if {[catch {expr {abs($arrival) < 1e6}} finite] || !$finite} { return "" }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc make_buffer {name cell x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# ungated_from_port comes from cts_balance.tcl, sourced before this file

set sram_clock_port core_clk
foreach net_name [lsort -unique [dict values $::kcmp_sram_clock_nets]] {
  set driver [[$block findNet $net_name] getBTerms]
  if {[llength $driver] != 1 || [[lindex $driver 0] getName] ne $sram_clock_port} {
    utl::error FLW 944 "SRAM clock net $net_name is not the $sram_clock_port port net"
  }
}

# Registers' mean arrival, the target
# Arrivals are read from the last timing update, so one is forced here and
# after each round.
sta::worst_slack -max
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks $sram_clock_port] -clock_pins] {
  set arrival [clock_arrival [get_full_name $pin]]
  if {$arrival ne ""} { lappend register_arrivals $arrival }
}
if {![llength $register_arrivals]} {
  utl::error FLW 952 "No $sram_clock_port register clock pin has an arrival"
}
set target [mean $register_arrivals]
utl::info FLW 945 [format "%s registers: %d clock pins, mean arrival %.1f ps" \
  $sram_clock_port [llength $register_arrivals] $target]

# Tap candidates: outputs of the ungated tree buffers
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {![ungated_from_port $inst $sram_clock_port]} continue
  lassign [[$inst findITerm Y] getAvgXY] ok x y
  set arrival [clock_arrival "[$inst getName]/Y"]
  if {$arrival eq ""} continue
  lappend candidates [list [[[$inst findITerm Y] getNet] getName] $arrival \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {![llength $candidates]} {
  utl::error FLW 946 "No ungated $sram_clock_port tree buffers to tap"
}

# Drivers: the bank spine and one buffer for each small SRAM
set strip_y [expr {$bank_y + $bank_height + $strip / 2.0}]
set groups {}
set spine [make_buffer sram_clock_spine BUFx12_ASAP7_75t_L [expr {$notch_x + 1.0}] $strip_y]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [channel_box $pair] x1 y1 x2 y2
  set leaf [make_buffer sram_clock_pair$pair BUFx6f_ASAP7_75t_L [expr {($x1 + $x2) / 2.0}] $strip_y]
  [$leaf findITerm A] connect [[$spine findITerm Y] getNet]
}
dict set groups sram_clock_spine {}
foreach inst_name [dict keys $::kcmp_sram_clock_nets] {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pair -1
    for {set p 0} {$p < 4} {incr p} {
      lassign [channel_box $p] x1 y1 x2 y2
      if {$x >= $x1 - 1.0 && $x <= $x2 + 1.0} { set pair $p }
    }
    if {$pair < 0} {
      utl::error FLW 947 "Bank $inst_name has its clock pin outside the pin channels"
    }
    $pin connect [[[$block findInst sram_clock_pair$pair] findITerm Y] getNet]
    dict lappend groups sram_clock_spine "$inst_name/clk"
  } else {
    set name sram_clock_[string map {/ _ . _} [regsub {/u_macro$} $inst_name {}]]
    set buffer [make_buffer $name BUFx4_ASAP7_75t_L $x $y]
    $pin connect [[$buffer findITerm Y] getNet]
    dict set groups $name "$inst_name/clk"
  }
}

# Taps, in rounds
# A tap's score is the predicted miss from the target plus a charge for the
# wire to reach it. The branch delay starts as a guess and is then measured.
set wire_ps_per_um 0.3
set reach_ps_per_um 0.2
set branch_delay {}
dict for {driver pins} $groups {
  dict set branch_delay $driver [expr {$driver eq "sram_clock_spine" ? 70.0 : 30.0}]
}
set taps {}
for {set round 0} {$round < 4} {incr round} {
  dict for {driver pins} $groups {
    set inst [$block findInst $driver]
    lassign [[$inst findITerm A] getAvgXY] ok dx dy
    set dx [expr {$dx / double($dbu)}]
    set dy [expr {$dy / double($dbu)}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set predicted [expr {$arrival + [dict get $branch_delay $driver] + $wire_ps_per_um * $distance}]
      set score [expr {abs($predicted - $target) + $reach_ps_per_um * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $arrival $distance]
      }
    }
    lassign $best score net arrival distance
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [$block findNet $net]
    dict set taps $driver [list $net $arrival $distance]
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  set misses {}
  dict for {driver pins} $groups {
    lassign [dict get $taps $driver] net arrival distance
    set measured [mean [lmap pin $pins {clock_arrival $pin}]]
    dict set branch_delay $driver [expr {$measured - $arrival - $wire_ps_per_um * $distance}]
    lappend misses [format "%s %+.1f" $driver [expr {$measured - $target}]]
  }
  utl::info FLW 948 "SRAM clock round $round, arrival minus register mean (ps): [join $misses {, }]"
}

dict for {driver pins} $groups {
  lassign [dict get $taps $driver] net arrival distance
  utl::info FLW 949 [format "%s tapped from %s (arrival %.1f ps, %.0f um away)" $driver $net $arrival $distance]
}
foreach inst_name [lsort [dict keys $::kcmp_sram_clock_nets]] {
  utl::info FLW 950 [format "%-40s clock arrival %.1f ps, register mean %.1f ps" \
    $inst_name/clk [clock_arrival $inst_name/clk] $target]
}
