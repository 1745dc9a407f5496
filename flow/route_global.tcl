# Before global routing: the functional SDC with the clock trees built
# The stage loads the SDC that the tree stage wrote out. The mode's own file
# is read again so that every exception and port delay is as written.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)
