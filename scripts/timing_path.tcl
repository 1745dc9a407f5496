# Parts of one path of an OpenSTA report_checks text (full_clock_expanded,
# input pins shown), for scripts/timing_summary. Plain Tcl, so that
# tests/timing_path_tests.sh can run it on saved reports.

proc fail {message} {
  set label "timing_summary"
  if {[info exists ::summary_label]} { set label $::summary_label }
  puts "$label: FAIL ($message)"
  exit 2
}

# Takes the first path of a report apart. Parts are signed as they enter
# data arrival or data required, so each side sums to its total.
proc parse_path {text} {
  set path [dict create start "" end "" group "" through {}]
  foreach name {launch_edge launch_clock input_delay logic wire capture_edge capture_clock uncertainty pessimism library output_delay bound} {
    dict set path $name 0.0
  }
  set phase header
  set start_seen 0
  set previous_instance ""
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$phase eq "header"} {
      if {[regexp {^Startpoint: (\S+)} $trimmed -> name]} { dict set path start $name }
      if {[regexp {^Endpoint: (\S+)} $trimmed -> name]} { dict set path end $name }
      if {[regexp {^Path Group: (.+)$} $trimmed -> name]} { dict set path group $name }
      if {[string match "Delay*Time*Description" $trimmed]} { set phase arrival }
      continue
    }
    if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
    if {$phase eq "arrival" && [regexp {^(-?[0-9.]+)\s+data arrival time$} $trimmed -> value]} {
      dict set path arrival $value
      set phase required
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+data required time$} $trimmed -> value]} {
      dict set path required $value
      if {$phase eq "required"} { set phase slack }
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $trimmed -> value]} {
      dict set path slack $value
      break
    }
    if {$phase eq "slack"} {
      if {[regexp {^-?[0-9.]+\s+data (arrival|required) time$} $trimmed]} continue
      fail "unparsed line after the required time: $trimmed"
    }
    if {![regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*)$} $trimmed -> delay time description]} {
      fail "unparsed line: $trimmed"
    }
    set pin ""
    regexp {^(\S+) \((?:in|out|[A-Za-z0-9_]+)\)$} $description -> pin
    if {$phase eq "arrival"} {
      if {$pin eq ""} {
        switch -glob -- $description {
          "clock * edge)" { dict set path launch_edge [expr {[dict get $path launch_edge] + $delay}] }
          "clock source latency" -
          "clock network delay*" { dict set path launch_clock [expr {[dict get $path launch_clock] + $delay}] }
          "input external delay" { dict set path input_delay [expr {[dict get $path input_delay] + $delay}] }
          default { fail "unknown arrival line: $trimmed" }
        }
        continue
      }
      set instance [file dirname $pin]
      if {!$start_seen} {
        if {$pin eq [dict get $path start]} {
          # an input port: the driving cell's delay
          dict set path logic [expr {[dict get $path logic] + $delay}]
          dict set path start_pin $pin
          set start_seen 1
        } elseif {$instance eq [dict get $path start]} {
          dict set path launch_clock [expr {[dict get $path launch_clock] + $delay}]
          dict set path start_pin $pin
          set start_seen 1
        } else {
          dict set path launch_clock [expr {[dict get $path launch_clock] + $delay}]
        }
        set previous_instance $instance
        continue
      }
      # An arc inside one instance is a cell delay, any other a wire.
      if {$instance eq $previous_instance && $instance ne "."} {
        dict set path logic [expr {[dict get $path logic] + $delay}]
      } else {
        dict set path wire [expr {[dict get $path wire] + $delay}]
      }
      if {$pin ne [dict get $path end] && [file dirname $pin] ne [dict get $path end]} {
        dict lappend path through $pin
      }
      dict set path end_pin $pin
      set previous_instance $instance
      continue
    }
    # required side
    if {$pin ne ""} {
      dict set path capture_clock [expr {[dict get $path capture_clock] + $delay}]
      continue
    }
    switch -glob -- $description {
      "clock * edge)" { set key capture_edge }
      "clock source latency" -
      "clock network delay*" { set key capture_clock }
      "clock uncertainty" { set key uncertainty }
      "clock reconvergence pessimism" { set key pessimism }
      "library * time" -
      "clock gating * time" { set key library }
      "output external delay" { set key output_delay }
      "max_delay" -
      "min_delay" { set key bound }
      default { fail "unknown required line: $trimmed" }
    }
    dict set path $key [expr {[dict get $path $key] + $delay}]
  }
  foreach key {start end start_pin end_pin arrival required slack} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} { fail "report without $key" }
  }
  if {!$start_seen} { fail "startpoint [dict get $path start] not found in its path" }
  set arrival_sum [expr {[dict get $path launch_edge] + [dict get $path launch_clock] + [dict get $path input_delay] + [dict get $path logic] + [dict get $path wire]}]
  set required_sum 0.0
  foreach key {capture_edge capture_clock uncertainty pessimism library output_delay bound} {
    set required_sum [expr {$required_sum + [dict get $path $key]}]
  }
  if {abs($arrival_sum - [dict get $path arrival]) > 0.05} { fail "parts of the arrival sum to $arrival_sum, not [dict get $path arrival]" }
  if {abs($required_sum - [dict get $path required]) > 0.05} { fail "parts of the required time sum to $required_sum, not [dict get $path required]" }
  return $path
}
