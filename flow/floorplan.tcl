# L outline from the derived sizes in outline.tcl
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]

set ::env(DIE_AREA) $::die_polygon
set ::env(CORE_AREA) $::core_polygon
utl::info FLW 901 "L outline: W $::width, H $::height, arm $::arm_height, notch $::half_width x $::depth"
