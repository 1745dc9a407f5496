# Macro placement: bank row in the east arm, small SRAMs on the north edge
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[regexp {u_ref_stream[./]u_bank([0-7])[./]u_macro$} $name -> bank]} {
    lassign [bank_origin $bank] x y
    place_sram $inst $x $y [expr {$bank % 2 ? "R0" : "MY"}]
  } elseif {[regexp {u_mask_stream[./]u_mask_ram([01])[./]u_macro$} $name -> ram]} {
    place_sram $inst [expr {$ram ? $mask1_x : $mask0_x}] $small_y [expr {$ram ? "R0" : "MY"}]
  } elseif {[regexp {u_event_log[./]u_log_ram[./]u_macro$} $name]} {
    place_sram $inst $log_x $small_y MY
  } else {
    utl::error FLW 903 "Macro $name has no place in the floorplan"
  }
  incr placed
}
if {$placed != 11} {
  utl::error FLW 904 "Found $placed SRAM macros, expected 11"
}
