# Clock trees: insertion delay and skew over the registers of each clock at
# one corner, and the SRAM clock pins against the core_clk register mean.
# Run through scripts/run_check.
source [file join [file dirname [info script]] check_timing_setup.tcl]

# Limits, overridable for the check tests
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(KCMP_INSERTION_LIMIT)]} { set insertion_limit $::env(KCMP_INSERTION_LIMIT) }
if {[info exists ::env(KCMP_SKEW_LIMIT)]} { set skew_limit $::env(KCMP_SKEW_LIMIT) }

# Latest rising arrival at a clock pin, with the tree's wiring and the SDC's
# late derate. The figures are read even without a tree, for the record.
proc clock_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# SRAM clock pins, kept apart from the registers
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { lappend macro_clock_pins $pin }
  }
}

sta::worst_slack -max
set failures {}
set rows {}
set sram_rows {}
set core_mean ""
foreach clock_name $clock_ports {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    lappend failures "$clock_name: no such clock in the SDC"
    continue
  }
  if {$root_sinks($clock_name) < 0} {
    lappend failures "$clock_name: the port drives no net"
    continue
  }
  if {$root_sinks($clock_name) > 0} {
    lappend failures "$clock_name: no clock tree, $root_sinks($clock_name) clock pins hang on the root net"
  }
  set arrivals {}
  set missing 0
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach pin $macro_clock_pins {
    if {$clock_name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  foreach pin [dict values $clock_pins] {
    set arrival [clock_pin_arrival $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {$pin in $macro_clock_pins} {
      lappend sram_rows [list $clock_name [get_full_name $pin] $arrival]
    } else {
      lappend arrivals $arrival
    }
  }
  if {$missing} {
    lappend failures "$clock_name: $missing clock pins without an arrival"
  }
  if {![llength $arrivals]} {
    lappend failures "$clock_name: no registers found"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  # core_clk and hclk ports are timed from the mean register arrival, the
  # lanes from the rx_clk pin, where the PHY launches.
  if {[string match rx_clk* $clock_name]} {
    set insertion $latest
    set basis latest
  } else {
    set insertion $mean
    set basis mean
  }
  if {$clock_name eq "core_clk"} { set core_mean $mean }
  lappend rows [list $clock_name [llength $arrivals] $earliest $mean $latest $insertion $basis $skew]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $clock_name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f ps" $clock_name $skew $skew_limit]
  }
}

puts "Corner $corner, limits: insertion delay $insertion_limit ps, skew $skew_limit ps"
puts [format "%-9s %9s %8s %8s %8s %10s %-7s %8s" clock registers min_ps mean_ps max_ps insertion basis skew_ps]
foreach row $rows {
  puts [format "%-9s %9d %8.1f %8.1f %8.1f %10.1f %-7s %8.1f" {*}$row]
}

# SRAM clock pins against the core_clk register mean, held to the skew limit
puts ""
puts [format "%-44s %10s %12s" "SRAM clock pin" arrival_ps to_mean_ps]
if {![llength $sram_rows]} {
  lappend failures "no SRAM clock pins found"
}
foreach row $sram_rows {
  lassign $row clock_name pin arrival
  if {$clock_name ne "core_clk" || $core_mean eq ""} {
    lappend failures "$pin on $clock_name, not measured against core_clk"
    continue
  }
  set offset [expr {$arrival - $core_mean}]
  puts [format "%-44s %10.1f %12.1f" $pin $arrival $offset]
  if {abs($offset) > $skew_limit} {
    lappend failures [format "%s: %.1f ps from the register mean, over %.0f ps" $pin $offset $skew_limit]
  }
}
if {[llength $sram_rows] != 11} {
  lappend failures "[llength $sram_rows] SRAM clock pins, expected 11"
}

foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "clock_report $corner: FAIL ([llength $failures] problems)"
  exit 1
}
puts "clock_report $corner: PASS ([llength $rows] clocks, [llength $sram_rows] SRAM clock pins)"
