# The scan swap replaces every flop instance, and the timer then drops those
# pins from the exceptions that named them: a set_max_delay -from CLOCK -to
# PINS would be written out as -from CLOCK alone. So the floorplan hands the
# mode's own SDC, not the session's copy, to the stages after it.
file copy -force $::env(KCMP_SDC_FILE) [file join $::env(RESULTS_DIR) 2_1_floorplan.sdc]
utl::info FLW 930 "Floorplan SDC restored from $::env(KCMP_SDC_FILE)"
