# Well taps and end caps
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }
source [file join $::env(KCMP_FLOW_DIR) outline.tcl]

# Taps every 20 um in a checkerboard keep each cell well within the 30 um
# tap rule. Rows end 0.5 um from a macro, so the 5 um bank channels keep
# 4 um of rows with an end cap at each end.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo
