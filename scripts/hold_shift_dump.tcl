# Endpoint slacks of one database, for scripts/hold_shift.py
# KCMP_ODB and KCMP_SDC name the database and its SDC in RESULTS_DIR,
# KCMP_PARASITICS is "grt" for global-route estimates or a SPEF file, and
# KCMP_REPORT the output. Hold endpoints under 30 ps at either corner and
# setup endpoints under 60 ps at the slow corner, one per line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KCMP_ODB) $::env(KCMP_SDC)
set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)
if {$::env(KCMP_PARASITICS) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} { read_spef -corner $corner $::env(KCMP_PARASITICS) }
}
set out [open $::env(KCMP_REPORT) w]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 30 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "hold %s %s %.2f %s" $corner [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 60 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "setup slow %s %.2f %s" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $out
