# Hand-off netlist read back (make handoff): the final Verilog netlist is
# linked against the kit's cells and the SRAM macros at the slow corner,
# and each SPEF is read onto it. A read error, a cell without a timing
# view or a net left without parasitics fails the step.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_NETLIST KCMP_SPEFS TECH_LEF SC_LEF SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}

set failures {}
utl::teeStringBegin
set read_error [catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(KCMP_NETLIST)
  link_design kerkrade_cmp
} message]
set log [utl::teeStringEnd]
if {$read_error} {
  lappend failures "read error: $message"
}
# STA-1212 is the kit Liberty's own warning, seen in every session
foreach line [split $log \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line] && ![string match {*STA-1212*} $line]} {
    lappend failures "on reading: $line"
  }
}

if {!$read_error} {
  set cells [get_cells *]
  set unmapped [lmap cell $cells {expr {[get_property $cell liberty_cell] eq "" ? [get_full_name $cell] : [continue]}}]
  if {[llength $unmapped]} {
    lappend failures "[llength $unmapped] instances without a timing view: [lrange $unmapped 0 4]"
  }

  # Drivers of nets without loads (clock tree dummy loads, unread SRAM
  # outputs, the unread HTRANS bit) have no wiring and so no parasitics.
  foreach spef $::env(KCMP_SPEFS) {
    utl::teeStringBegin
    set spef_error [catch {read_spef $spef} message]
    set log [utl::teeStringEnd]
    if {$spef_error} {
      lappend failures "$spef: $message"
    }
    foreach line [split $log \n] {
      if {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend failures "$spef: $line"
      }
    }
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set block [ord::get_db_block]
    set loaded {}
    foreach line [lrange [split [string trim $report] \n] 1 end-1] {
      set name [string trim $line]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      } else {
        set inst [$block findInst [file dirname $name]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $name]] getNet]}]
      }
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      lappend failures "$spef: [llength $loaded] loaded nets without parasitics, driven by [lrange $loaded 0 4]"
    }
  }
}

foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "handoff_netlist: FAIL ([llength $failures] problems)"
  exit 1
}
puts "handoff_netlist: PASS ([llength $cells] instances, [llength $::env(KCMP_SPEFS)] SPEF files)"
