# Shared start of the hand-off timing sessions (make handoff): one corner's
# Liberty, the final database and sign-off's parasitics at that corner.
# Each corner runs in a session of its own, since with two corners loaded
# the fast model takes the slow corner's clock-to-output delays.
foreach name {KCMP_ODB KCMP_SPEF KCMP_CORNER SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
foreach file [list $::env(KCMP_ODB) $::env(KCMP_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 2
  }
}

set corner $::env(KCMP_CORNER)
switch $corner {
  SS { set libs $::env(SLOW_LIB_FILES) }
  FF { set libs $::env(FAST_LIB_FILES) }
  default {
    puts "FAIL: unknown corner $corner"
    exit 2
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(KCMP_ODB)
read_spef $::env(KCMP_SPEF)
