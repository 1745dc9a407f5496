# Hand-off views read back (make handoff). The abstract LEF and both timing
# models are read into OpenROAD, and any warning or error on reading fails
# the step. The LEF must then have the outline, the pins and the notch
# free, and each model the LEF's signal pins.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
foreach name {KCMP_ABSTRACT KCMP_MODELS KCMP_LOAD_WORK TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]
file mkdir $::env(KCMP_LOAD_WORK)

# The platform's technology LEF has its OVERLAP layer commented out, so an
# abstract of an L-shaped block needs a copy with it enabled. A top level
# that reads this abstract needs the same.
set file [open $::env(TECH_LEF)]
set tech [read $file]
close $file
set commented "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
if {[string first $commented $tech] < 0} {
  puts "FAIL: $::env(TECH_LEF) has no commented OVERLAP layer to enable"
  exit 1
}
set tech_lef [file join $::env(KCMP_LOAD_WORK) [file tail $::env(TECH_LEF)]]
set file [open $tech_lef w]
puts -nonewline $file [string map [list $commented [string map {# {}} $commented]] $tech]
close $file
# another technology LEF, for the check tests
if {[info exists ::env(KCMP_LOAD_TECH_LEF)]} { set tech_lef $::env(KCMP_LOAD_TECH_LEF) }

set failures {}
utl::teeStringBegin
set read_error [catch {
  read_lef $tech_lef
  read_lef $::env(KCMP_ABSTRACT)
  foreach model $::env(KCMP_MODELS) {
    read_liberty $model
  }
} message]
set log [utl::teeStringEnd]
if {$read_error} {
  lappend failures "read error: $message"
}
foreach line [split $log \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures "on reading: $line"
  }
}

# The abstract
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster kerkrade_cmp]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  lappend failures "no macro kerkrade_cmp in $::env(KCMP_ABSTRACT)"
} else {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [format "%.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  if {$size ne [format "%.3f %.3f" $width $height]} {
    lappend failures "abstract size $size, not the outline's $width by $height"
  }
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            lappend failures "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    lappend failures "supply pins [lsort $supply_pins], not VDD and VSS"
  }

  # Nothing may cover the notch, and the L must be covered on M1 to M7
  set notch [list [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}] [$master getWidth] [$master getHeight]]
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
      lappend failures "an obstruction on $layer reaches into the notch"
    }
    dict lappend covered $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set l_area [expr {round($die_area_um2 * $units * $units)}]
  foreach layer {OVERLAP M1 M2 M3 M4 M5 M6 M7} {
    set area [expr {[dict exists $covered $layer] ? [tcl::mathop::+ {*}[dict get $covered $layer]] : 0}]
    if {abs($area - $l_area) > $units} {
      lappend failures "the $layer obstruction covers [format %.1f [expr {double($area) / $units / $units}]] um2, not the L's [format %.1f $die_area_um2] um2"
    }
  }

  # Each model has the abstract's signal pins
  foreach model $::env(KCMP_MODELS) {
    set library ""
    foreach candidate [get_libs *] {
      if {[file normalize [get_property $candidate filename]] eq [file normalize $model]} { set library [get_name $candidate] }
    }
    if {$library eq "" || [get_lib_cells -quiet $library/kerkrade_cmp] eq ""} {
      lappend failures "$model has no cell kerkrade_cmp"
      continue
    }
    set names [lmap pin [get_lib_pins $library/kerkrade_cmp/*] {get_name $pin}]
    set bits [lmap name $names {expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}}]
    set only_model [lmap name $bits {expr {$name in $signal_pins ? [continue] : $name}}]
    set only_abstract [lmap name $signal_pins {expr {$name in $bits ? [continue] : $name}}]
    if {[llength $only_model] || [llength $only_abstract]} {
      lappend failures "$model has pins that the abstract lacks ([lrange $only_model 0 4]) or lacks some of its pins ([lrange $only_abstract 0 4])"
    }
  }
}

foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "handoff_load: FAIL ([llength $failures] problems)"
  exit 1
}
puts "handoff_load: PASS (abstract with [llength $signal_pins] signal pins, [llength $::env(KCMP_MODELS)] models)"
