# Delay on the scan input paths to the chain heads
# Each scan input reaches its chain's first scan input pin through a port
# buffer and delay buffers. Where that path misses hold at the fast corner,
# buffers are added in front of the pin, one a round, until it has the
# margin below.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) delay_buffer.tcl]

set scan_in_cell BUFx2_ASAP7_75t_R
set scan_in_margin 8.0
set scan_in_rounds 8
# The route stage estimates from global routes; a caller before routing can
# set ::scan_in_parasitics to -placement.
if {![info exists ::scan_in_parasitics]} { set ::scan_in_parasitics -global_routing }

proc scan_in_head {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} { return $load }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

proc scan_in_slack {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/SI"]
  set paths [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
set db [ord::get_db]
set heads {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set head [scan_in_head [$bterm getName]]
  if {$head eq ""} {
    utl::warn FLW 983 "[$bterm getName] does not reach a scan input pin through buffers"
    continue
  }
  dict set heads [$bterm getName] $head
}

# Port buffers
# Stitching joins a scan input port straight to its chain head. Each such
# port gets a buffer at its pin, as buffer_ports gave the functional inputs.
set port_buffers 0
dict for {port head} $heads {
  set bterm [$block findBTerm $port]
  if {[$head getNet] ne [$bterm getNet]} continue
  set buffer [insert_delay_buffer $head [$db findMaster $scan_in_cell] scan_in_port_$port_buffers]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr port_buffers
}
utl::info FLW 986 "Scan input port buffers: $port_buffers"
estimate_parasitics $::scan_in_parasitics

set added 0
for {set round 0} {$round < $scan_in_rounds} {incr round} {
  set short {}
  dict for {port head} $heads {
    set slack [scan_in_slack $head]
    if {$slack eq "" || $slack >= $scan_in_margin} continue
    lappend short [format "%s %.1f" $port $slack]
    insert_delay_buffer $head [$db findMaster $scan_in_cell] scan_in_delay_$added
    incr added
  }
  if {![llength $short]} break
  utl::info FLW 984 "Scan input delay round $round, hold slack at the fast corner (ps): [join $short {, }]"
  estimate_parasitics $::scan_in_parasitics
}
utl::info FLW 985 "Scan input delay: $added buffers"
