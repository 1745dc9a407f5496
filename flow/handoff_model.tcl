# Liberty timing model of the block at one corner in the functional mode
# (make handoff), from the final layout and sign-off's parasitics, and the
# full timer's figures for the ports that the model check compares.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_CORNER KCMP_HANDOFF_SDC KCMP_MODEL KCMP_MODEL_EARLY KCMP_MODEL_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set work $::env(KCMP_MODEL_WORK)
file mkdir $work

# The model is written without the port environment: write_timing_model
# counts a driving cell into every arc, the clock ports' included.
set file [open $::env(KCMP_HANDOFF_SDC)]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text "# driving cell left to the top level" text] != 1} {
  puts "FAIL: $::env(KCMP_HANDOFF_SDC) does not set the driving cell on exactly one line"
  exit 1
}
set model_sdc [file join $work model_$::env(KCMP_CORNER).sdc]
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

source [file join $::env(KCMP_FLOW_DIR) handoff_setup.tcl]
read_sdc $model_sdc

write_timing_model -library_name kerkrade_cmp_$corner -cell_name kerkrade_cmp $::env(KCMP_MODEL)

# The model writer gives the supply ports as signal inputs. They become the
# supply pins of a hard block, at the corner's voltage.
set file [open $::env(KCMP_MODEL)]
set model [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  puts "FAIL: $::env(KCMP_MODEL) states no nominal voltage"
  exit 1
}
foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set written "    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply_pin "    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }\n"
  if {[string first $written $model] < 0} {
    puts "FAIL: $::env(KCMP_MODEL) has no $supply pin in the form the model writer gives it"
    exit 1
  }
  set model [string map [list $written $supply_pin] $model]
  lappend voltage_maps "  voltage_map ($supply, $level);"
}
set model [regsub {\n  nom_voltage[^\n]*\n} $model "&[join $voltage_maps \n]\n"]

# The model writer lists a pin's timing groups in no fixed order, so two
# runs on one layout differ. Each pin's groups are sorted by related pin and
# timing type, so that sign-off's rebuilt check can compare the views.
set sorted_lines {}
set groups {}
set group {}
foreach line [split $model \n] {
  if {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      # clock tree path groups have no related pin
      set related ""
      regexp {related_pin : "([^"]*)";} [join $group \n] -> related
      if {![regexp {timing_type : (\w+);} [join $group \n] -> type]} {
        puts "FAIL: a timing group without a timing type in $::env(KCMP_MODEL)"
        exit 1
      }
      lappend groups [list $related $type [join $group \n]]
      set group {}
    }
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
  } else {
    foreach sorted [lsort -index 0 [lsort -index 1 [lsort -index 2 $groups]]] {
      lappend sorted_lines [lindex $sorted 2]
    }
    set groups {}
    lappend sorted_lines $line
  }
}
if {[llength $group] || [llength $groups]} {
  puts "FAIL: unterminated timing group in $::env(KCMP_MODEL)"
  exit 1
}
set model [join $sorted_lines \n]
set file [open $::env(KCMP_MODEL) w]
puts -nonewline $file $model
close $file

# Full-timer figures for the model check, under the model's own conditions
# (no derate and no driving cell): the worst setup and the worst hold slack
# in each port group, with the port that has it
unset_timing_derate
set groups {
  lane0 input {lane0_data* lane0_marker}
  lane1 input {lane1_data* lane1_marker}
  lane2 input {lane2_data* lane2_marker}
  lane3 input {lane3_data* lane3_marker}
  trigger output {trig_*}
  ahb_inputs input {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  ahb_outputs output {ahb_hreadyout ahb_hrdata* ahb_hresp}
}
set rows {}
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      puts "FAIL: no $side path at the $group ports"
      exit 1
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] $end}]] 0 1]
    set port [expr {$direction eq "input" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
    lappend rows [list $group $direction $side [get_full_name $port] [format %.3f [sta::time_sta_ui [$worst slack]]]]
  }
}
set file [open [file join $work full_slacks_$corner.tsv] w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# Early model
# write_timing_model keeps the late clock-to-output delay of each output, so
# a top level would read output hold from it as much as 16 ps better than the
# full timer does. The early model is the same model with each output arc
# lowered, edge by edge, so that at the hand-off SDC's load it gives the full
# timer's early arrival at the port. A top level reads it with
# read_liberty -min beside the late model.
proc port_delay {kind from port edge side} {
  set ends [find_timing_paths -from $from -${edge}_to [get_ports $port] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0 && $kind eq "port"} {
    return ""
  }
  if {[llength $ends] != 1} {
    puts "FAIL: [llength $ends] $side paths from [get_full_name $from] to $port ($edge)"
    exit 1
  }
  set points [get_property [lindex $ends 0] points]
  set arrival [get_property [lindex $points end] arrival]
  # from an input port, without its input delay
  if {$kind eq "port"} {
    set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
  }
  return $arrival
}
# linear in load between the table's points, as the timer reads it
proc table_value {loads delays load} {
  set last [expr {[llength $loads] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $loads [expr {$i + 1}]]} { incr i }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $delays $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set early_lines {}
set state outside
set shifted 0
set kept 0
foreach line [split $model \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    set pin_cap ""
    set related ""
    set type ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_cap]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^(\s*)(cell_rise|cell_fall)\(} $line -> indent table]} {
    set state $table
    set index ""
  } elseif {$state ne "outside" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> index]} {
  } elseif {$state ne "outside" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
    if {$direction eq "output"} {
      if {$type in {rising_edge falling_edge} && [dict exists $clock_of $related]} {
        set kind clock
        set from [dict get $clock_of $related]
      } elseif {$type eq "combinational" && [llength [get_ports -quiet $related]]} {
        set kind port
        set from [get_ports $related]
      } else {
        puts "FAIL: output $pin has a $type arc from $related, which the early model does not handle"
        exit 1
      }
      set edge [expr {$state eq "cell_rise" ? "rise" : "fall"}]
      set late [port_delay $kind $from $pin $edge max]
      set early [port_delay $kind $from $pin $edge min]
      # A combinational arc that the SDC cuts in both checks (the reset's arc
      # to ahb_hreadyout) has no early figure and keeps the late one.
      if {$late eq "" && $early eq ""} {
        lappend early_lines $line
        incr kept
        set state outside
        continue
      }
      if {$late eq "" || $early eq ""} {
        puts "FAIL: $pin ($edge) from [get_full_name $from] has a path in one check only"
        exit 1
      }
      set loads [lmap value [split $index ,] {string trim $value}]
      set delays [lmap value [split $values ,] {string trim $value}]
      if {$pin_cap eq "" || [llength $loads] < 2 || [llength $loads] != [llength $delays]} {
        puts "FAIL: unparsed output table of $pin ($edge)"
        exit 1
      }
      set load [expr {$pin_cap + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]}]
      set at_load [table_value $loads $delays $load]
      set offset [expr {$at_load - $early}]
      if {$offset < -5 || $offset > 100} {
        puts "FAIL: the late model at $pin ($edge) is $offset ps above the early arrival"
        exit 1
      }
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $offset}]}] ,]
      set line "${indent}values(\"$values\");"
      incr shifted
    }
    set state outside
  } elseif {$state ne "outside" && [regexp {values\(} $line]} {
    puts "FAIL: unparsed table in the model: $line"
    exit 1
  }
  lappend early_lines $line
}
if {$shifted == 0} {
  puts "FAIL: no output arc in $::env(KCMP_MODEL)"
  exit 1
}
set early [join $early_lines \n]
if {[regsub {library\s*\(\s*"?kerkrade_cmp_([A-Z]+)"?\s*\)} $early {library (kerkrade_cmp_\1_early)} early] != 1} {
  puts "FAIL: no library name in $::env(KCMP_MODEL)"
  exit 1
}
set file [open $::env(KCMP_MODEL_EARLY) w]
puts -nonewline $file $early
close $file
puts "handoff_model $corner: early model with $shifted output tables lowered, $kept of a false path kept"

# Clocks and port constraints for the model check's top level, as the timer
# holds them. The clocks stay propagated: the model gives the insertion
# delay as clock tree path arcs, which a timer adds to propagated clocks only.
write_sdc -no_timestamp [file join $work timer_$corner.sdc]
set file [open [file join $work timer_$corner.sdc]]
set timer_sdc [string map [list "\\\n" " "] [read $file]]
close $file
set file [open [file join $work ports_$corner.sdc] w]
foreach line [split $timer_sdc \n] {
  if {[regexp {^(\S+)} $line -> command]
      && $command in {create_clock set_propagated_clock set_clock_uncertainty set_clock_latency
                      set_input_delay set_output_delay set_load set_case_analysis}} {
    puts $file $line
  }
}
close $file

# A top level that holds the block alone, port for port
set buses [dict create]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output}} continue
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $port {}
    dict set directions $port $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open [file join $work top_$corner.v] w]
puts $file "module kerkrade_cmp_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  kerkrade_cmp u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
puts "handoff_model $corner: PASS ([llength $rows] port figures for the model check)"
