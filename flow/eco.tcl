# Post-route timing ECO on the routed database
# Setup and hold are repaired with extracted parasitics at both corners. Only
# new and resized cells move; their nets lose their wires and are routed
# again, incrementally in global routing and then in detailed routing.
# Reads 5_route_unrepaired.odb, the route stage's copy of its result, and
# its parasitics from eco_extract.tcl, and writes 5_route.odb, which the
# final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unrepaired.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]
set block [ord::get_db_block]
set eco_drc_report [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
file delete -force $eco_drc_report

# Extracted parasitics
# eco_extract.tcl extracted the routed database in a session of its own
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_eco_before.spef]
}
kcmp_timing_summary 5_eco_before

proc eco_worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} { return 0.0 }
  return [get_property [lindex $paths 0] slack]
}
set misses {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst [eco_worst $delay $corner]
    if {$worst < 0} { lappend misses [format "%s %s %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst] }
  }
}
# Nothing to mend
if {![llength $misses]} {
  utl::info FLW 993 "ECO: no setup or hold miss at either corner, the routed database is kept as it is"
  file copy -force [file join $::env(RESULTS_DIR) 5_route_unrepaired.odb] [file join $::env(RESULTS_DIR) 5_route.odb]
  exit
}
utl::info FLW 994 "ECO: repairing [join $misses {, }]"

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Hold to 3 ps: the parasitics are the final ones. The cap of 0.5% more
# buffers keeps the reroute small and stops the repair where it stalls on a
# few endpoints, adding a buffer an iteration with no gain; -max_iterations
# does not bound the hold loop.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 0.5 -verbose} message]} {
  utl::warn FLW 990 "Hold repair in the ECO stopped: $message"
}

# Hold endpoints that the repair left
source [file join $::env(KCMP_FLOW_DIR) hold_endpoints.tcl]

# Legalize only new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of changed cells lose their wires
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 991 "ECO: [llength $changed] new or changed cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]

# The flow's thirty router iterations, unless KCMP_ECO_ROUTE_ITERATIONS
# bounds them for a run against the clock
set route_iterations 30
if {[info exists ::env(KCMP_ECO_ROUTE_ITERATIONS)]} { set route_iterations $::env(KCMP_ECO_ROUTE_ITERATIONS) }
detailed_route -output_drc $eco_drc_report \
  -droute_end_iter $route_iterations -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 992 "Placement violations after the ECO: [check_placement -verbose]"
orfs_write_db [file join $::env(RESULTS_DIR) 5_route.odb]

# Written first: extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_eco_after.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
kcmp_timing_summary 5_eco_after
