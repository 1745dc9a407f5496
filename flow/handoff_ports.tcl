# Port slacks of the loaded constraints, for comparing the hand-off SDC with
# its source: the worst setup and hold slack at every endpoint of a path
# from an input, and at every output, with the clock of the port delay.
proc port_slacks {} {
  set rows {}
  set inputs [all_inputs -no_clocks]
  foreach side {max min} {
    foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      lappend rows [list from_input $side [get_full_name [[$end path] pin]] \
        [clock_name [get_property $end startpoint_clock]] [sta::time_sta_ui [$end slack]]]
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      lappend rows [list to_output $side [get_full_name [[$end path] pin]] \
        [clock_name [get_property $end endpoint_clock]] [sta::time_sta_ui [$end slack]]]
    }
  }
  return $rows
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  return [get_name $clock]
}

proc write_rows {rows file} {
  set out [open $file w]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
}

proc read_rows {file} {
  set handle [open $file]
  set rows [lmap line [split [string trim [read $handle]] \n] { split $line \t }]
  close $handle
  return $rows
}
