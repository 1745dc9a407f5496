# Gray pointer buses: bit-to-bit arrival spread and source-to-synchronizer
# delay of all eight buses at one corner, against the specification's limits.
# Run through scripts/run_check.
source [file join [file dirname [info script]] check_timing_setup.tcl]

# Limits and names, overridable for the check tests
set spread_limit 200.0
set delay_limit 800.0
set bits_per_bus 5
if {[info exists ::env(KCMP_GRAY_SPREAD_LIMIT)]} { set spread_limit $::env(KCMP_GRAY_SPREAD_LIMIT) }
if {[info exists ::env(KCMP_GRAY_DELAY_LIMIT)]} { set delay_limit $::env(KCMP_GRAY_DELAY_LIMIT) }
set sync_pattern {u_lane_buffer%d/u_%s_gray_sync/stage1_q*/D}
if {[info exists ::env(KCMP_GRAY_SYNC_PATTERN)]} { set sync_pattern $::env(KCMP_GRAY_SYNC_PATTERN) }

set failures {}

# Clock arrival at a register's clock pin, zero while clocks are ideal
proc clock_arrival {instance} {
  if {!$::clock_tree_built} { return 0.0 }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} { return [sta::time_sta_ui [$path arrival]] }
    }
  }
  return ""
}

# Bit rows are printed for a bus that fails, or for all with KCMP_DETAIL=1
set detail [expr {[info exists ::env(KCMP_DETAIL)] && $::env(KCMP_DETAIL)}]
set bit_rows {}
set rows {}
foreach lane {0 1 2 3} {
  foreach {direction source_clock capture_clock} [list write rx_clk$lane core_clk read core_clk rx_clk$lane] {
    set bus "lane$lane $direction"
    set pins [get_pins -quiet [format $sync_pattern $lane $direction]]
    if {[llength $pins] != $bits_per_bus} {
      lappend failures "$bus: [llength $pins] synchronizer bits, expected $bits_per_bus"
      lappend rows [list $bus "" "" ""]
      continue
    }
    set delays {}
    set arrivals {}
    set sources {}
    foreach pin $pins {
      set endpoint_name [get_full_name $pin]
      regexp {stage1_q\\?\[(\d+)\\?\]} $endpoint_name -> bit
      if {![info exists bit]} { set bit ? }
      set paths [find_timing_paths -from [get_clocks $source_clock] -to $pin -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] != 1} {
        lappend failures "$bus bit $bit: no path from $source_clock to $endpoint_name"
        unset bit
        continue
      }
      set path [lindex $paths 0]
      set source [get_cells -of_objects [get_property $path startpoint]]
      set source_name [get_full_name $source]
      # The crossing's set_max_delay ignores clock latency, so the data
      # arrival is the source-to-synchronizer delay itself.
      set delay [sta::time_sta_ui [$path data_arrival_time]]
      set launch [clock_arrival $source]
      set capture [clock_arrival [get_cells -of_objects $pin]]
      if {$launch eq "" || $capture eq ""} {
        lappend failures "$bus bit $bit: no clock arrival at $source_name or its synchronizer"
        unset bit
        continue
      }
      # A bit's arrival counts from its launch clock edge to its capture
      # flop's edge, so the spread is the one that the synchronizer sees.
      set arrival [expr {$launch + $delay - $capture}]
      lappend delays $delay
      lappend arrivals $arrival
      lappend sources $source_name
      lappend bit_rows [format "%-12s %-4s %-46s %9.1f %10.1f" $bus $bit $source_name $delay $arrival]
      unset bit
    }
    if {[llength $delays] != $bits_per_bus} {
      lappend rows [list $bus "" "" ""]
      continue
    }
    if {[llength [lsort -unique $sources]] != $bits_per_bus} {
      lappend failures "$bus: [llength [lsort -unique $sources]] distinct source registers for $bits_per_bus bits"
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$delay > $delay_limit} {
      lappend failures [format "%s: delay %.1f ps over %.0f ps" $bus $delay $delay_limit]
    }
    if {$spread > $spread_limit} {
      lappend failures [format "%s: spread %.1f ps over %.0f ps" $bus $spread $spread_limit]
    }
    lappend rows [list $bus [llength $delays] $delay $spread]
  }
}
set failed_buses {}
foreach failure $failures {
  regexp {^(lane\d \w+)} $failure -> bus
  lappend failed_buses $bus
}
set shown {}
foreach row $bit_rows {
  if {$detail || [lrange $row 0 1] in $failed_buses} { lappend shown $row }
}
if {[llength $shown]} {
  puts [format "%-12s %-4s %-46s %9s %10s" bus bit source delay_ps arrival_ps]
  puts [join $shown \n]
}

puts ""
puts "Corner $corner, limits: spread $spread_limit ps, delay $delay_limit ps"
puts [format "%-16s %5s %14s %10s" bus bits max_delay_ps spread_ps]
foreach row $rows {
  lassign $row bus bits delay spread
  if {$bits eq ""} {
    puts [format "%-16s %5s %14s %10s" $bus - - -]
  } else {
    puts [format "%-16s %5d %14.1f %10.1f" $bus $bits $delay $spread]
  }
}
if {[llength $rows] != 8} {
  lappend failures "[llength $rows] buses reported, expected 8"
}
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "gray_report $corner: FAIL ([llength $failures] problems)"
  exit 1
}
puts "gray_report $corner: PASS (8 buses, 40 bits)"
