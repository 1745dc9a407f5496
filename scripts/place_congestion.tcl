# Global-route estimate of the placed design, in a scratch session
# Nothing is written back; the route stage makes its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set report [file join $::env(REPORTS_DIR) place_congestion.rpt]
catch {global_route -allow_congestion -congestion_report_file $report -verbose} message
puts $message
