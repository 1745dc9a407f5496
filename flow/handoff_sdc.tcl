# Hand-off SDC of one mode at one corner (make handoff). The source SDC
# counts the trigger, AHB-Lite and scan budgets from the mean clock arrival
# at the registers, which sign-off's SDC helper measures on the layout. Here
# that arrival is measured once and written in as the latency of a virtual
# clock, so the hand-off SDC keeps the budgets as given and needs no helper.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_MODE KCMP_SDC_FILE KCMP_HANDOFF_SDC KCMP_PORT_SLACKS KCMP_CLOCK_ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}

# The hand-off SDC is the source with the helper replaced by the virtual
# clocks and the clocks propagated unconditionally, so the source must hold
# both exactly once
set file [open $::env(KCMP_SDC_FILE)]
set source_text [read $file]
close $file

set helper_line "source /opt/signoff/sdc.tcl\n"
set tree_block "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}\n"
foreach {what text} [list "the helper line" $helper_line "the clock tree condition" $tree_block] {
  set first [string first $text $source_text]
  if {$first < 0 || [string first $text $source_text [expr {$first + 1}]] >= 0} {
    puts "FAIL: $::env(KCMP_SDC_FILE) does not hold $what exactly once"
    exit 1
  }
}

source [file join $::env(KCMP_FLOW_DIR) handoff_setup.tcl]
source [file join $::env(KCMP_FLOW_DIR) handoff_ports.tcl]

set ::clock_tree_built 1
read_sdc $::env(KCMP_SDC_FILE)

# Uncertainty of each clock, as the timer holds it
set written [file rootname $::env(KCMP_PORT_SLACKS)].timer.sdc
write_sdc -no_timestamp $written
set file [open $written]
set timer_sdc [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $timer_sdc \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
    set written_period($name) $period
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value name]} {
    set written_uncertainty($name,$check) $value
  }
}

# Register nearest the mean arrival, as sign-off's helper picks it, with
# its early and late arrival
proc reference_arrival {name} {
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    puts "FAIL: $name has no clock tree to measure"
    exit 1
  }
  set pin [lindex $words 3]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  return [list [get_full_name $pin] [format %.1f $early] [format %.1f $late]]
}

# The source's port delays count from that register, at its late arrival in
# setup and its early arrival in hold. These and the source's port slacks
# are kept for the comparison with the hand-off SDC.
foreach clock [all_clocks] {
  set source_reference([get_name $clock]) [reference_arrival [get_name $clock]]
}
write_rows [port_slacks] $::env(KCMP_PORT_SLACKS)

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, as shift mode holds it, so the gated registers would drop out
# of the mean. Sign-off's timer counts them. The ports are freed for the
# measurement, as in the clock report, since no tree delay depends on them.
if {[info exists ::env(KCMP_FREE_PORTS)] && $::env(KCMP_FREE_PORTS) ne ""} {
  foreach port $::env(KCMP_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}

# Mean arrival of each clock at its registers
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [format %.1f [mean_clock_arrival $name]]
  lassign [reference_arrival $name] pin early late
  set period [get_property $clock period]
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  if {![info exists written_uncertainty($name,setup)] || ![info exists written_uncertainty($name,hold)]} {
    puts "FAIL: $name has no setup and hold uncertainty"
    exit 1
  }
  set scale [expr {$written_period($name) / $period}]
  set setup [expr {$written_uncertainty($name,setup) / $scale}]
  set hold [expr {$written_uncertainty($name,hold) / $scale}]
  lappend rows [list $name $mean $early $late $pin $period $waveform $setup $hold]
}
write_rows [lmap row $rows {list {*}[lrange $row 0 4] {*}[lrange $source_reference([lindex $row 0]) 1 2]}] \
  $::env(KCMP_CLOCK_ARRIVALS)

set block {}
lappend block "# Here make handoff has measured that arrival on the final layout, with"
lappend block "# sign-off's parasitics at $corner. Each clock has a virtual twin,"
lappend block "# CLOCK_at_registers, with the mean as its latency, and the port delays below"
lappend block "# count from the twin. Sign-off counts them from the register nearest the"
lappend block "# mean instead, at its early arrival in hold and its late arrival in setup."
lappend block "# Arrivals in ps:"
lappend block "#"
lappend block [format "#   %-9s %7s %7s %7s  %s" clock mean early late "register nearest the mean"]
foreach row $rows {
  lassign $row name mean early late pin
  lappend block [format "#   %-9s %7s %7s %7s  %s" $name $mean $early $late $pin]
}
foreach row $rows {
  lassign $row name mean early late pin period waveform setup hold
  set twin ${name}_at_registers
  lappend block [format "create_clock -name %s -period %g -waveform {%g %g}" $twin $period {*}$waveform]
  lappend block [format "set_clock_uncertainty -setup %g \[get_clocks %s\]" $setup $twin]
  lappend block [format "set_clock_uncertainty -hold %g \[get_clocks %s\]" $hold $twin]
  lappend block [format "set_clock_latency %s \[get_clocks %s\]" $mean $twin]
}
lappend block "proc at_mean_arrival {clock} {"
lappend block "  return \[list -clock \${clock}_at_registers\]"
lappend block "}"

set text [string map [list $helper_line "[join $block \n]\n" $tree_block "set_propagated_clock \[all_clocks\]\n"] $source_text]
set lines [split $text \n]
set title [lindex $lines 0]
set text [join [concat [list $title "# Hand-off copy for the top level at $corner, written by make handoff"] [lrange $lines 1 end]] \n]
set file [open $::env(KCMP_HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
file delete $written
puts "handoff_sdc $::env(KCMP_MODE) $corner: PASS ([llength $rows] clocks)"
