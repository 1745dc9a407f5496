# Scan enable and test mode trees
# The resizer repairs neither net: scan_en has no arrival in the functional
# mode, and test_mode is held there by case analysis, so their SE loads get
# no buffers at any stage. The trees are built here from bins of loads: a
# leaf buffer for each small bin, then buffers for larger bins of those, up
# to one root buffer.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bin_loads {pins size} {
  global dbu
  set bins {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set key [list [expr {int($x / ($size * $dbu))}] [expr {int($y / ($size * $dbu))}]]
    dict lappend bins $key [list $pin $x $y]
  }
  return $bins
}

proc buffer_bins {bins cell prefix} {
  global dbu
  set count 0
  dict for {key members} $bins {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    set location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

# Each level is a bin size in um and a buffer; the last level is the root.
proc build_tree {port levels} {
  set counts {}
  set level 0
  foreach {size cell} $levels {
    set loads [get_pins -of_objects [get_nets $port] -filter {direction == input}]
    lappend counts [buffer_bins [bin_loads $loads $size] $cell ${port}_tree$level]
    incr level
  }
  utl::info FLW 922 "$port tree: [join $counts { + }] buffers, leaves first"
}

build_tree scan_en {6 BUFx8_ASAP7_75t_L 40 BUFx12f_ASAP7_75t_L 110 BUFx12f_ASAP7_75t_L 1e6 BUFx16f_ASAP7_75t_L}
build_tree test_mode {25 BUFx4_ASAP7_75t_L 110 BUFx8_ASAP7_75t_L 1e6 BUFx12f_ASAP7_75t_L}
