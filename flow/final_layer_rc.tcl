# Before the final report: M8 and M9 resistance, and the SDC with the trees
# The platform gives the supply layers M8 and M9 no resistance, which stops
# the static IR analysis (PSM-0021). The values are the extraction rules'.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)
