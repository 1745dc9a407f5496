# Placed timing at the slow corner alone, with 5% OCV, plus cell counts
# Run through ORFS 'make run' so the platform's variables are set.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(KCMP_ODB)
read_sdc $::env(KCMP_SDC_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(KCMP_REPORT) w]

proc module_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [split $name /]
  if {[llength $parts] < 2} { return (top) }
  # Drop the leaf cell name; keep up to two levels of hierarchy
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] /]
}

# Endpoints closer than this to failing are listed by module
set near 100.0

puts $out "Slow corner (SS 0.63 V 100 C), placement parasitics, derate 0.95/1.05"
puts $out [format "%-12s %10s %12s %10s" group worst_ps tns_ps failing]
set worst_paths {}
# Clocks, then the crossing bounds (set_max_delay), which time as their own group
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups "path delay"
foreach name $groups {
  set paths [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set wns 0.0
  set tns 0.0
  set failing 0
  set first 1
  foreach path $paths {
    set slack [get_property $path slack]
    if {$first} { set wns $slack; set first 0 }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    if {$slack < $near} {
      set start [module_of [get_property $path startpoint]]
      set end [module_of [get_property $path endpoint]]
      set key "$name $start -> $end"
      if {![dict exists $worst_paths $key]} {
        dict set worst_paths $key [list $slack 0]
      }
      lassign [dict get $worst_paths $key] worst count
      dict set worst_paths $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
    }
  }
  puts $out [format "%-12s %10.1f %12.1f %10d" $name $wns $tns $failing]
}

puts $out "\nEndpoints with under $near ps of slack, by clock, start module and end module (worst first)"
puts $out [format "%-80s %12s %7s" "clock start -> end" worst_slack count]
set rows {}
dict for {key value} $worst_paths {
  lappend rows [list $key {*}$value]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 39] {
  puts $out [format "%-80s %9.1f ps %7d" {*}$row]
}

# Cell counts
set cells 0
set taps 0
set placed_area 0.0
set macro_area 0.0
set slvt 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP - ENDCAP* { incr taps }
    default {
      incr cells
      set placed_area [expr {$placed_area + $area}]
      if {[string match *_SL [$master getName]]} { incr slvt }
      if {[string match SDFH* [$master getName]]} { incr scan }
    }
  }
}
source $::env(KCMP_FLOW_DIR)/outline.tcl
puts $out "\nPlaced standard cells: $cells (taps and end caps $taps, scan flops $scan)"
puts $out [format "SLVT cells: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
puts $out [format "Cell area %.1f um2, macro area %.1f um2, L outline %.1f um2, utilization %.1f%%" \
  $placed_area $macro_area $die_area_um2 [expr {100.0 * ($placed_area + $macro_area) / $die_area_um2}]]

set electrical ""
sta::with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -violators
}
puts $out "Slew and capacitance violations: [regexp -all {VIOLATED} $electrical] pins"

puts $out "\nWorst core_clk paths"
close $out
report_checks -path_delay max -group_path_count 5 -path_group core_clk -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $::env(KCMP_REPORT)
