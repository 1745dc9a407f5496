# Hand-off timing summary of one corner and one mode: the worst path captured
# by each clock, taken apart into its parts, and in func the five worst
# core_clk endpoints and the hresetn to ahb_hreadyout delay. The slow corner
# gives setup, the fast one hold. Run through scripts/timing_summary, which
# puts the sessions' sections together.
source [file join [file dirname [info script]] check_timing_setup.tcl]

set mode $::env(KCMP_MODE)
set output $::env(KCMP_SUMMARY_OUT)
if {$corner eq "slow"} {
  set side max
  set check setup
  set corner_name SS
} else {
  set side min
  set check hold
  set corner_name FF
}
set scratch "$output.path"
set lines {}
set summary_label "timing_summary $corner $mode"
source [file join [file dirname [info script]] timing_path.tcl]

# The shift mode holds the freed ports constant, so no path starts at them.
if {[info exists ::env(KCMP_FREE_PORTS)] && $::env(KCMP_FREE_PORTS) ne ""} {
  set_false_path -from [get_ports $::env(KCMP_FREE_PORTS)]
}


proc emit {text} {
  lappend ::lines $text
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Object of a pin or port name as the report prints it
proc path_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { fail "no pin or port $name" }
  return $object
}

proc report_text {args} {
  report_checks {*}$args -format full_clock_expanded -fields {input_pins} -digits 2 > $::scratch
  set channel [open $::scratch]
  set text [read $channel]
  close $channel
  return $text
}


# Endpoint and slack of a search's paths, read at once: the next report
# frees the path ends.
proc end_rows {ends} {
  set rows {}
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    lappend rows [list [get_full_name [$end pin]] [ps [$end slack]] [$end is_path_delay]]
  }
  return [lsort -real -index 1 $rows]
}

proc clock_ends {clock} {
  return [end_rows [find_timing_paths -path_delay $::side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]]
}

# Report the worst path to one endpoint pin and parse it
proc endpoint_path {pin_name} {
  set text [report_text -path_delay $::side -to [path_object $pin_name] -group_path_count 1]
  set best ""
  foreach chunk [regexp -all -inline {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text] {
    set path [parse_path $chunk]
    if {$best eq "" || [dict get $path slack] < [dict get $best slack]} { set best $path }
  }
  if {$best eq ""} { fail "no path to $pin_name" }
  return $best
}

# Each unit's registers and pipeline stage, as the specification's units and
# pipeline table name them
set stages {
  u_deskew/stream_*              {cmp_deskew "deskew output register, edge 0"}
  u_deskew/g_store*              {cmp_deskew "skew store"}
  u_deskew/*                     {cmp_deskew "alignment control"}
  u_window/window_word_q*        {cmp_window "transport stage, edge 1"}
  u_window/window_*              {cmp_window "window select, edge 1"}
  u_window/mask_*                {cmp_window "mask group select, edge 1"}
  u_window/high_group_q*         {cmp_window "mask group select, edge 1"}
  u_window/compare_*             {cmp_window "compare input register, edge 2"}
  u_window/fold_*                {cmp_window "hi/lo fold, edge 2"}
  u_compare_array/*              {cmp_compare_array "match register, edge 3"}
  u_resync/cand_*                {cmp_resync "candidate update and mismatch detection, edge 4"}
  u_resync/survivors_q*          {cmp_resync "candidate update and mismatch detection, edge 4"}
  u_resync/decision_*            {cmp_resync "decision register, edge 5"}
  u_resync/*                     {cmp_resync "search and base control"}
  u_trigger/*                    {cmp_trigger "trigger output register, edge 6"}
  u_ref_stream/buffer_*          {cmp_ref_stream "stream buffer, read by window select"}
  u_ref_stream/west_*            {cmp_ref_stream "bank read multiplexer, west register"}
  u_ref_stream/u_read_mux_stage* {cmp_ref_stream "bank read multiplexer"}
  u_ref_stream/*                 {cmp_ref_stream "read control"}
  u_mask_stream/*                {cmp_mask_stream "mask entries"}
  u_event_log/*                  {cmp_event_log "log write"}
  u_regs/*                       {cmp_regs "control registers"}
  u_ahb_bridge/*                 {cmp_ahb_bridge "core side of the handshake"}
  u_lane_buffer*                 {cmp_lane_buffer "read side"}
  trig_*                         {kerkrade_cmp "trigger output port"}
  scan_out*                      {kerkrade_cmp "scan output port"}
}

proc stage_of {pin_name} {
  foreach {pattern stage} $::stages {
    if {[string match $pattern $pin_name]} { return $stage }
  }
  fail "no unit or stage is known for $pin_name"
}

proc emit_path {title path {derate_free ""}} {
  set signs [expr {$::check eq "setup" ? {1 -1} : {-1 1}}]
  lassign $signs required_sign arrival_sign
  emit "$title"
  emit [format "  %-22s %s" startpoint [dict get $path start]]
  emit [format "  %-22s %s" endpoint [dict get $path end]]
  emit [format "  %-22s %s" "path group" [dict get $path group]]
  foreach {key label} {
    launch_edge "launch edge"
    launch_clock "launch clock latency"
    input_delay "input delay"
    logic "logic"
    wire "wire"
  } {
    if {$key eq "input_delay" && [dict get $path $key] == 0} continue
    emit [format "  %-22s %10.2f" $label [dict get $path $key]]
  }
  emit [format "  %-22s %10.2f" "data arrival" [dict get $path arrival]]
  foreach {key label} {
    capture_edge "capture edge"
    capture_clock "capture clock latency"
    bound "path delay bound"
    uncertainty "uncertainty"
    pessimism "pessimism removed"
    library "library time"
    output_delay "output delay"
  } {
    if {$key in {bound output_delay} && [dict get $path $key] == 0} continue
    emit [format "  %-22s %10.2f" $label [dict get $path $key]]
  }
  emit [format "  %-22s %10.2f" "data required" [dict get $path required]]
  emit [format "  %-22s %10.2f" "slack" [dict get $path slack]]
  if {$derate_free ne ""} {
    emit [format "  %-22s %10.2f   (slack %.2f with every derate at 1)" "derate" [expr {[dict get $path slack] - $derate_free}] $derate_free]
  }
  emit ""
}

# Worst path of each clock, with derates as the SDC sets them
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set paths {}
set clock_worst {}
foreach clock $clocks {
  set rows [clock_ends $clock]
  lassign [lindex $rows 0] name slack
  if {$name eq ""} { fail "no constrained $check path to $clock" }
  # the worst path timed against the clock itself, when a bound comes first
  foreach row $rows {
    if {![lindex $row 2]} {
      if {$row ne [lindex $rows 0]} { dict set clock_worst $clock $row }
      break
    }
  }
  set path [endpoint_path $name]
  if {abs([dict get $path slack] - $slack) > 0.05} {
    fail "$clock: the report's slack [dict get $path slack] is not the search's $slack"
  }
  dict set paths $clock $path
}

set worst_core {}
if {$mode eq "func" && $check eq "setup"} {
  set seen {}
  set rows [end_rows [find_timing_paths -path_delay max -to [get_clocks core_clk] -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]]
  foreach row $rows {
    lassign $row name slack
    if {$name in $seen} continue
    lappend seen $name
    lappend worst_core [list $name $slack [endpoint_path $name]]
    if {[llength $worst_core] == 5} break
  }
  if {[llength $worst_core] < 5} { fail "fewer than five core_clk endpoints" }
}

# The same paths with every derate at 1
unset_timing_derate
set free {}
foreach clock $clocks {
  set path [dict get $paths $clock]
  set through {}
  foreach pin [dict get $path through] { lappend through -through [path_object $pin] }
  set text [report_text -path_delay $side -from [path_object [dict get $path start_pin]] {*}$through -to [path_object [dict get $path end_pin]]]
  if {![regexp {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text chunk]} { fail "$clock: no path with derates at 1" }
  dict set free $clock [dict get [parse_path $chunk] slack]
}

emit "== $mode, $corner_name, $check =="
emit ""
foreach clock $clocks {
  emit_path "$clock: worst $check path at $corner_name in $mode" [dict get $paths $clock] [dict get $free $clock]
  if {[dict exists $clock_worst $clock]} {
    lassign [dict get $clock_worst $clock] name slack
    set ::lines [lreplace $::lines end end]
    emit [format "  %-22s %10.2f   (worst timed against $clock's edges, at %s)" "clock group slack" $slack $name]
    emit ""
  }
}

if {[llength $worst_core]} {
  emit "core_clk: five worst setup endpoints at SS in func"
  emit [format "  %-48s %9s  %-18s %s" endpoint "slack ps" unit stage]
  foreach row $worst_core {
    lassign $row name slack path
    lassign [stage_of $name] unit stage
    emit [format "  %-48s %9.2f  %-18s %s" $name $slack $unit $stage]
    emit [format "  %-48s from %s" "" [dict get $path start]]
  }
  emit ""
}

# hresetn to ahb_hreadyout. The SDC cuts the setup check of this path and the
# hold check of every reset, so both cuts are lifted here, after the other
# reports, and the path is timed against a zero minimum delay for its figure.
if {$mode eq "func"} {
  set reset_inputs [get_ports {core_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n hresetn}]
  unset_path_exceptions -setup -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
  unset_path_exceptions -hold -from $reset_inputs
  if {$check eq "hold"} {
    set_min_delay 0 -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
  }
  set text [report_text -path_delay $side -from [get_ports hresetn] -to [get_ports ahb_hreadyout]]
  if {![regexp {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text chunk]} { fail "no path from hresetn to ahb_hreadyout" }
  set path [parse_path $chunk]
  emit "hresetn to ahb_hreadyout at $corner_name ([expr {$side eq "max" ? "latest" : "earliest"}] arrival, derates as set, no check)"
  emit [format "  %-22s %10.2f" "cells" [dict get $path logic]]
  emit [format "  %-22s %10.2f" "wire" [dict get $path wire]]
  emit [format "  %-22s %10.2f" "delay" [dict get $path arrival]]
  emit [format "  %-22s %s" "through" [join [dict get $path through] " "]]
  emit ""
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
file delete $scratch
puts "timing_summary $corner $mode: PASS"
