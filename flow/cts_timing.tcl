# Timing summary of a stage: slack per clock and corner, clock latency and skew
# Sourced by the clock tree, route and final hooks. Writes
# REPORTS_DIR/STAGE_timing.txt and echoes it to the log.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

proc kcmp_slack {group corner delay} {
  set worst [find_timing_paths -path_group [list $group] -corner $corner -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} { return [list "-" 0.0 0] }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -corner $corner -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list [format %.1f $wns] $tns [llength $failing]]
}

proc kcmp_timing_summary {stage} {
  set file [file join $::env(REPORTS_DIR) ${stage}_timing.txt]
  set out [open $file w]
  puts $out "$stage: slack in ps per path group and corner (setup, hold)"
  puts $out [format "%-11s %-5s %9s %11s %6s %9s %11s %6s" group corner setup_wns setup_tns fail hold_wns hold_tns fail]
  set groups [lmap clock [all_clocks] {get_name $clock}]
  lappend groups "path delay"
  foreach corner {slow fast} {
    foreach group $groups {
      lassign [kcmp_slack $group $corner max] setup_wns setup_tns setup_failing
      lassign [kcmp_slack $group $corner min] hold_wns hold_tns hold_failing
      puts $out [format "%-11s %-5s %9s %11.1f %6d %9s %11.1f %6d" [string map {" " _} $group] $corner \
        $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    }
  }
  set text ""
  catch {
    sta::with_output_to_variable text "report_clock_latency -digits 1"
  } message
  if {$text eq ""} { set text $message }
  puts $out "\nClock latency, both corners loaded\n$text"
  foreach corner {slow fast} {
    set text ""
    catch {
      sta::with_output_to_variable text \
        "report_clock_skew -setup -corner $corner -digits 1; report_clock_skew -hold -corner $corner -digits 1"
    } message
    if {$text eq ""} { set text $message }
    puts $out "Clock skew, $corner corner\n$text"
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
