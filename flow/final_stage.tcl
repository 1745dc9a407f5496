# Final report stage, in place of the platform's 6_report
# The stock script deletes every obstruction before it writes the DEF, and
# stops (ODB-1111) on those that odb reserves for the L outline's notch.
# This one keeps them and otherwise does the same: final database, DEF,
# netlist, extraction, then the project's own summary.
utl::set_metrics_stage "finish__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join $::env(KCMP_FLOW_DIR) final_layer_rc.tcl]
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set removed 0
set kept 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    incr kept
    continue
  }
  odb::dbObstruction_destroy $obstruction
  incr removed
}
utl::info FLW 986 "Obstructions: $removed removed, $kept of the outline kept"
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
report_cell_usage

source [file join $::env(KCMP_FLOW_DIR) final_report.tcl]
