# SLVT cells as a share of the standard cells. Logic cells, ties included,
# are counted; taps, end caps, fill and decap are physical cells and are
# not. The share with them is printed too. Run through scripts/run_check.
if {![info exists ::env(KCMP_ODB)] || ![file readable $::env(KCMP_ODB)]} {
  puts "slvt_share: FAIL (KCMP_ODB is not set or not readable)"
  exit 1
}
set share_limit 28.0
if {[info exists ::env(KCMP_SLVT_LIMIT)]} { set share_limit $::env(KCMP_SLVT_LIMIT) }

read_db $::env(KCMP_ODB)
set block [ord::get_db_block]

set counts [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} continue
  if {[regexp {^CORE_(WELLTAP|SPACER|ANTENNACELL)$|^ENDCAP} $type] || [$master isFiller]
      || [string match DECAP* [$master getName]]} {
    set kind physical
  } else {
    set kind logic
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts "$kind $flavor"
}

proc tally {kind flavor} {
  global counts
  if {[dict exists $counts "$kind $flavor"]} { return [dict get $counts "$kind $flavor"] }
  return 0
}
set logic 0
set all 0
foreach flavor {SL L R} {
  incr logic [tally logic $flavor]
  incr all [expr {[tally logic $flavor] + [tally physical $flavor]}]
}
set slvt [tally logic SL]
set slvt_all [expr {$slvt + [tally physical SL]}]

puts [format "%-10s %8s %8s %8s %8s" cells SLVT LVT RVT total]
puts [format "%-10s %8d %8d %8d %8d" logic $slvt [tally logic L] [tally logic R] $logic]
puts [format "%-10s %8d %8d %8d %8d" physical [tally physical SL] [tally physical L] [tally physical R] \
  [expr {$all - $logic}]]
if {$logic == 0} {
  puts "slvt_share: FAIL (no standard cells in $::env(KCMP_ODB))"
  exit 1
}
if {[llength $unknown]} {
  puts "slvt_share: FAIL ([llength $unknown] cells of no known threshold flavor, such as [lindex $unknown 0])"
  exit 1
}
set share [expr {100.0 * $slvt / $logic}]
set share_all [expr {100.0 * $slvt_all / $all}]
puts [format "SLVT share %.1f%% of logic cells (%.1f%% with physical cells), limit %.1f%%" $share $share_all $share_limit]
if {$share > $share_limit} {
  puts [format "slvt_share: FAIL (%.1f%% over %.1f%%)" $share $share_limit]
  exit 1
}
puts [format "slvt_share: PASS (%.1f%%)" $share]
