# Shared setup of the timing checks: one corner, the database, the
# functional SDC and the parasitics that the flow leaves at this stage.
# Sourced by gray_report.tcl, eb_read_report.tcl and clock_report.tcl.
# Each corner runs in a session of its own, so no figure mixes corners.
foreach name {KCMP_ODB KCMP_SDC_FILE KCMP_CORNER SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
foreach file [list $::env(KCMP_ODB) $::env(KCMP_SDC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 2
  }
}

set corner $::env(KCMP_CORNER)
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default {
    puts "FAIL: unknown corner $corner"
    exit 2
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(KCMP_ODB)
set block [ord::get_db_block]

# Stage of the database: routed when any signal net has wiring
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Clock trees. A clock has a tree when the net that its port drives, past
# any single input buffer, reaches no register or macro clock pin directly.
# Once every clock has one, the SDC propagates them (::clock_tree_built).
proc root_clock_sinks {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return -1 }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  while {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 1} {
      set cell [get_cells -of_objects [lindex $loads 0]]
      set lib_cell [get_property $cell liberty_cell]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        continue
      }
    }
    set sinks 0
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell liberty_cell]
      if {$lib_cell eq "" || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        incr sinks
      }
    }
    return $sinks
  }
  return -1
}
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
set ::clock_tree_built 1
foreach port $clock_ports {
  set root_sinks($port) [root_clock_sinks $port]
  if {$root_sinks($port) != 0} {
    set ::clock_tree_built 0
  }
}
read_sdc $::env(KCMP_SDC_FILE)

# Ports freed from the SDC's case analysis (KCMP_FREE_PORTS). OpenSTA passes
# no edge through an ICG whose SE is held at 1, as the shift mode holds it
# through test_mode, so the shift-mode clock report frees test_mode and
# scan_en. A tree's delays do not depend on either.
if {[info exists ::env(KCMP_FREE_PORTS)] && $::env(KCMP_FREE_PORTS) ne ""} {
  foreach port $::env(KCMP_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  puts "Case analysis removed from: $::env(KCMP_FREE_PORTS)"
}

# Parasitics: placement estimate before routing, the extracted SPEF after
if {$routed} {
  set variable KCMP_SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL: routed database but no readable SPEF in $variable"
    exit 2
  }
  read_spef $::env($variable)
  set parasitics "SPEF $::env($variable)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Corner $corner, database $::env(KCMP_ODB), [expr {$routed ? "routed" : "not routed"}], parasitics: $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
