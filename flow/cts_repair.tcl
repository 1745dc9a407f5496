# After the clock trees: gated branches, SRAM clocks, SDC with the trees,
# repair at both corners
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]

# The trees as built, before any change here
orfs_write_db [file join $::env(RESULTS_DIR) 4_1_cts_tree.odb]

# Propagated clocks and port delays at the registers' mean arrival
set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)
estimate_parasitics -placement

source [file join $::env(KCMP_FLOW_DIR) cts_balance.tcl]
source [file join $::env(KCMP_FLOW_DIR) cts_sram_clocks.tcl]

# The port delays follow the final tree, SRAM branches included
source $::env(KCMP_SDC_FILE)
estimate_parasitics -placement

# Setup first, then hold to 10 ps with a cap on its buffers (3% of the
# instances). The placement stage's 20 ps hold margin is not taken here:
# global route repairs hold again with its own parasitics. Hold misses from
# the scan input ports to the chain heads need a few buffers each, and
# -max_iterations does not bound the hold loop, so the cap stops it.
# Reaching the cap is an error (RSZ-0060) that keeps the buffers inserted
# so far.
repair_timing_helper -setup
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} message]} {
  utl::warn FLW 953 "Hold repair stopped: $message"
}
detailed_placement
source [file join $::env(KCMP_FLOW_DIR) mirror_cells.tcl]
kcmp_mirror_cells
utl::info FLW 951 "Placement violations after clock tree repair: [check_placement -verbose]"
global_connect
estimate_parasitics -placement
kcmp_timing_summary 4_cts
