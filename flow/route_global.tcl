# Before global routing: the functional SDC with the clock trees built
# The stage loads the SDC that the tree stage wrote out. The mode's own file
# is read again so that every exception and port delay is as written.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)

# Layer adjustment
# The platform reserves 0.25 of every layer. M2 carries the pin access and
# took most of r04's routing markers while M5 and M7 stayed nearly empty, so
# more of M2 and M3 is kept back here, where only the router reads it (the
# placer reads FASTROUTE_TCL and would inflate cells). On the 0.45 placement
# this took M2 demand from 240,783 to 150,186 with no overflow.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
