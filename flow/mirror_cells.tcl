# Cell mirroring for wire length, in a fixed order.
# optimize_mirroring walks nets of equal length in the order of a hash table
# keyed by memory address, so after a multi-threaded repair two runs on one
# database can mirror different cells (two flops after the clock trees, run
# r14). This is the same greedy pass with nets ordered by length and then
# by name: each cell with a pin on the edge of a net's box is mirrored about
# its vertical axis and kept so unless that lengthens its nets.
proc kcmp_mirror_cells {} {
  set block [ord::get_db_block]
  set ordered {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set ::kcmp_mirror_box($net) [expr {[$box dx] + [$box dy]}]
    lappend ordered [list [$net getName] $::kcmp_mirror_box($net) $net]
  }
  set ordered [lsort -integer -decreasing -index 1 [lsort -index 0 $ordered]]

  # Cells with a pin on a net box's edge, in the nets' order
  set candidates {}
  foreach entry $ordered {
    set net [lindex $entry 2]
    set box [$net getTermBBox]
    set edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x in [lrange $edges 0 1] || $y in [lrange $edges 2 3])} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set before_total 0
  foreach entry $ordered {
    incr before_total [lindex $entry 1]
  }
  set count 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists ::kcmp_mirror_box($net)] && $net ni $nets} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      incr before $::kcmp_mirror_box($net)
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $mirror $orient]
    set after 0
    foreach net $nets {
      set box [$net getTermBBox]
      set length($net) [expr {[$box dx] + [$box dy]}]
      incr after $length($net)
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      foreach net $nets {
        set ::kcmp_mirror_box($net) $length($net)
      }
      incr count
    }
  }
  set after_total 0
  foreach entry $ordered {
    incr after_total $::kcmp_mirror_box([lindex $entry 2])
  }
  array unset ::kcmp_mirror_box
  utl::info FLW 960 [format "Mirrored %d of %d candidate cells, net box length %.1f um to %.1f um" \
    $count [llength $candidates] [$block dbuToMicrons $before_total] [$block dbuToMicrons $after_total]]
}
