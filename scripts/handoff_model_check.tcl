# Timing model against the full timer (make handoff, run in sta). A top
# level that holds only the block's models, the late one for setup and the
# early one for hold, is timed with the same clocks and port constraints, and
# the worst setup and hold slack of each port group must match the figure
# that the full timer gave on the layout.
foreach name {KCMP_CORNER KCMP_MODEL KCMP_MODEL_EARLY KCMP_MODEL_WORK KCMP_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set corner $::env(KCMP_CORNER)
set work $::env(KCMP_MODEL_WORK)
set tolerance 2.0

read_liberty -max $::env(KCMP_MODEL)
read_liberty -min $::env(KCMP_MODEL_EARLY)
read_verilog [file join $work top_$corner.v]
link_design kerkrade_cmp_top
read_sdc [file join $work ports_$corner.sdc]

set file [open [file join $work full_slacks_$corner.tsv]]
set rows [split [string trim [read $file]] \n]
close $file

set failures 0
set lines {}
lappend lines [format "%-12s %-6s %-20s %10s %10s %8s" group check port full_ps model_ps error_ps]
foreach row $rows {
  lassign [split $row \t] group direction side port full
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![llength $ends]} {
    lappend lines [format "%-12s %-6s %-20s %10.1f %10s %8s  no path in the model" $group $check $port $full - -]
    incr failures
    continue
  }
  set model [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
  set error [expr {$model - $full}]
  set verdict ""
  if {abs($error) > $tolerance} {
    set verdict "  over $tolerance ps"
    incr failures
  }
  lappend lines [format "%-12s %-6s %-20s %10.1f %10.1f %+8.1f%s" $group $check $port $full $model $error $verdict]
}

set report [open $::env(KCMP_REPORT) w]
puts $report "Models [file tail $::env(KCMP_MODEL)] (setup) and [file tail $::env(KCMP_MODEL_EARLY)] (hold) at $corner against the full timer, tolerance $tolerance ps"
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
  puts "handoff_model_check $corner: FAIL ($failures of [llength $rows] port figures)"
  exit 1
}
puts "handoff_model_check $corner: PASS ([llength $rows] port figures within $tolerance ps)"
