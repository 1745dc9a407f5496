# Elastic-buffer read paths: storage entries (rx_clkN) to the core read
# register of each lane at one corner, against the specification's limit.
# Run through scripts/run_check.
source [file join [file dirname [info script]] check_timing_setup.tcl]

# Limit and names, overridable for the check tests
set delay_limit 900.0
set word_bits 65
if {[info exists ::env(KCMP_EB_READ_LIMIT)]} { set delay_limit $::env(KCMP_EB_READ_LIMIT) }
# The read register keeps the name of the read_word output it drives
set read_pattern {u_lane_buffer%d/read_word*/D}
if {[info exists ::env(KCMP_EB_READ_PATTERN)]} { set read_pattern $::env(KCMP_EB_READ_PATTERN) }

set failures {}
set rows {}
foreach lane {0 1 2 3} {
  set pins [get_pins -quiet [format $read_pattern $lane]]
  if {[llength $pins] != $word_bits} {
    lappend failures "lane $lane: [llength $pins] read register bits, expected $word_bits"
    lappend rows [list $lane [llength $pins] 0 "" "" ""]
    continue
  }
  set paths [find_timing_paths -from [get_clocks rx_clk$lane] -to $pins -path_delay max \
    -group_path_count $word_bits -endpoint_path_count 1 -sort_by_slack]
  set timed 0
  set worst ""
  set worst_start ""
  set worst_end ""
  set entry_starts 1
  foreach path $paths {
    incr timed
    # The crossing's set_max_delay ignores clock latency, so the data
    # arrival is the entry-to-register delay itself.
    set delay [sta::time_sta_ui [$path data_arrival_time]]
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    if {![string match *entry* $start]} { set entry_starts 0 }
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
      set worst_start $start
      set worst_end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  lappend rows [list $lane [llength $pins] $timed $worst $worst_start $worst_end]
  if {$timed != $word_bits} {
    lappend failures "lane $lane: $timed of $word_bits read register bits have a path from rx_clk$lane"
  }
  if {!$entry_starts} {
    lappend failures "lane $lane: a path into the read register starts outside the storage entries"
  }
  if {$worst ne "" && $worst > $delay_limit} {
    lappend failures [format "lane %d: %.1f ps over %.0f ps" $lane $worst $delay_limit]
  }
}

puts "Corner $corner, limit $delay_limit ps"
puts [format "%-5s %5s %6s %10s  %s" lane bits timed worst_ps "worst path"]
foreach row $rows {
  lassign $row lane bits timed worst start end
  if {$worst eq ""} {
    puts [format "%-5s %5d %6d %10s" $lane $bits $timed -]
  } else {
    puts [format "%-5s %5d %6d %10.1f  %s -> %s" $lane $bits $timed $worst $start $end]
  }
}
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "eb_read_report $corner: FAIL ([llength $failures] problems)"
  exit 1
}
puts "eb_read_report $corner: PASS (4 lanes, [expr {4 * $word_bits}] read register bits)"
