# Revision 1's functional ECO on release 1.0's final database
# Applies the edit list of flow/eco1_patch.py: new cone gates and registers,
# reconnected endpoints and dead gates removed. New registers become scan
# flops, join the nearest chain of their clock and the nearest leaf buffer
# of their clock tree. Only new cells are placed, with every other cell
# locked, and hold is repaired before the incremental and detailed route.
# Reads 6_eco1_start.odb and its parasitics (eco1_extract.tcl) from the
# ECO's results folder and writes 6_1_fill.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb 6_eco1_start.sdc
set ::clock_tree_built 1
source $::env(KCMP_SDC_FILE)
source [file join $::env(KCMP_FLOW_DIR) cts_timing.tcl]
# the flow's stage scripts set this themselves; without it the hold repair
# of r18 took HB4xp67 buffers, which the flow bars
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_eco1_start.spef]
}
kcmp_timing_summary 6_eco1_before

# Names in the edit list are Verilog names; odb escapes their brackets
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Modules by hierarchical path
set modules {}
foreach inst [$block getInsts] {
  set module [$inst getModule]
  if {$module eq "NULL" || $module eq [$block getTopModule]} continue
  set path [string map {\\[ [ \\] ]} [$inst getName]]
  set path [string range $path 0 [expr {[string last / $path] - 1}]]
  if {![dict exists $modules $path]} { dict set modules $path $module }
}

remove_fillers
global_route -start_incremental

# Edit list
set patch_file [file join $::env(RESULTS_DIR) eco1_patch.txt]
set patch [open $patch_file]
set new_nets {}
set new_cells {}
set new_registers {}
set removed {}
set reconnected {}
set reconnected_nets {}

proc eco_reference {words} {
  global new_nets block
  lassign $words kind first second
  if {$kind eq "new"} {
    if {![dict exists $new_nets $first]} {
      utl::error FLW 1501 "ECO: edit list names an undeclared net $first"
    }
    return [dict get $new_nets $first]
  }
  if {$kind ne "db"} {
    utl::error FLW 1502 "ECO: unreadable reference $words"
  }
  if {$first eq "port"} {
    set bterm [$block findBTerm $second]
    if {$bterm eq "NULL"} { utl::error FLW 1503 "ECO: no port $second" }
    set net [$bterm getNet]
    # an input port reaches the logic through the flow's input buffer
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    return $net
  }
  set inst [eco_inst $first]
  if {$inst eq "NULL"} { utl::error FLW 1504 "ECO: no cell $first in the database" }
  set iterm [$inst findITerm $second]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1505 "ECO: $first/$second has no net"
  }
  return [$iterm getNet]
}

proc eco_create {name master_name path} {
  global block db modules
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 1506 "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master [eco_odb_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 1507 "ECO: cannot create $name" }
  if {$path ne "-" && [dict exists $modules $path]} {
    [dict get $modules $path] addInst $inst
  }
  return $inst
}

while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    cell {
      lassign $words kind name master path
      dict set new_cells $name [eco_create $name $master $path]
    }
    register {
      # the flow's scan swap: a DFFHQNxN becomes SDFH of the same Vt, x2 at least
      lassign $words kind name master path clock
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> drive vt]} {
        utl::error FLW 1508 "ECO: new register $name is a $master, which has no scan twin here"
      }
      set inst [eco_create $name SDFHx[expr {max($drive, 2)}]_ASAP7_75t_$vt $path]
      dict set new_cells $name $inst
      dict set new_registers $name [list $inst $clock]
    }
    pin {
      lassign $words kind name pin
      if {![dict exists $new_cells $name]} { utl::error FLW 1509 "ECO: pin of an undeclared cell $name" }
      set iterm [[dict get $new_cells $name] findITerm $pin]
      if {$iterm eq "NULL"} { utl::error FLW 1510 "ECO: $name has no pin $pin" }
      $iterm connect [eco_reference [lrange $words 3 end]]
    }
    reconnect {
      lassign $words kind name pin
      set inst [eco_inst $name]
      if {$inst eq "NULL"} { utl::error FLW 1511 "ECO: no endpoint cell $name" }
      set iterm [$inst findITerm $pin]
      set net [eco_reference [lrange $words 3 end]]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} { dict set reconnected_nets [$old_net getName] 1 }
      dict set reconnected_nets [$net getName] 1
      $iterm disconnect
      $iterm connect $net
      lappend reconnected $inst
    }
    remove {
      set inst [eco_inst [lindex $words 1]]
      if {$inst eq "NULL"} { utl::error FLW 1512 "ECO: no dead cell [lindex $words 1]" }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 1513 "ECO: unreadable line in $patch_file: $line"
    }
  }
}
close $patch
utl::info FLW 1514 "ECO: [dict size $new_cells] cells added ([dict size $new_registers] registers), [llength $removed] removed, [llength $reconnected] endpoints reconnected, [dict size $new_nets] nets added"

# Nets left without a load or a driver by the removals
set dangling 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
utl::info FLW 1515 "ECO: $dangling empty nets removed"

# Every input that the edits connected must still have a driver
proc eco_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return [expr {[$net getSigType] in {POWER GROUND}}]
}
set undriven {}
foreach inst [concat [dict values $new_cells] $reconnected] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![eco_driven $net]} { lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $undriven]} {
  utl::error FLW 1529 "ECO: [llength $undriven] inputs left undriven by the edits, first [lrange $undriven 0 4]"
}

# Starting places
# A new cell starts at the centre of the pins that it connects to, taken
# again a few times so that cells joined only to new cells follow the rest.
proc eco_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {![dict exists $placed [$other_inst getName]]} continue
      lassign [dict get $placed [$other_inst getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [string map {\\[ [ \\] ]} [$inst getName]]]} continue
  dict set placed [$inst getName] [$inst getLocation]
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $new_cells {
    set centre [eco_centre $inst $placed]
    if {[llength $centre]} { dict set placed [$inst getName] $centre }
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 1516 "ECO: new cell $name connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize only the new cells
# (a release cell that the repair resized may move as well)
proc eco_legalize {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {[lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

# Loads on buffered nets
# The edit list joins a new gate to the root of a release net that the flow
# buffered (the core reset drove 56 new gates so in r17, at 277 ps slew).
# Each new input moves to the buffered copy of the same signal whose driver
# lies nearest, leaving out clock, hold and port buffers.
set new_names {}
dict for {name inst} $new_cells { dict set new_names [$inst getName] 1 }

proc eco_copies {net} {
  global new_names
  set result [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[dict exists $new_names $inst_name]} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[regexp {^(clk|hold|delay|input|output|scan)} [lindex [split $inst_name /] end]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    lappend result {*}[eco_copies $output]
  }
  return $result
}

set moved_loads 0
dict for {name inst} $new_cells {
  set location [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[dict exists $new_nets [$net getName]]} continue
    set best $net
    set best_distance -1
    foreach copy [eco_copies $net] {
      set driver [eco_driver_location $copy]
      if {![llength $driver]} continue
      set distance [eco_distance $driver $location]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
utl::info FLW 1530 "ECO: $moved_loads new inputs moved to a nearer buffered copy of their net"

# Clock, scan enable and scan chain of each new register
# The clock root of a pin: the first clock gate or port above it, through
# the tree's buffers.
proc eco_clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV)} $master] && ![string match ICG* $master]} {
      return [eco_clock_root [[$inst findITerm A] getNet]]
    }
    return [string map {\\[ [ \\] ]} [$inst getName]]
  }
  return ""
}

# Chains as the flow wrote them
set chain_file [file join $::env(KCMP_START_REPORTS) scan_chains.txt]
set chain_of {}
set chain_order {}
set chain_header {}
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+) } $line -> chain clock length polarity wire]} {
    dict set chain_header $chain [list $clock $wire]
    dict set chain_order $chain {}
  } elseif {[regexp {^register (\d+) (\S+)$} $line -> chain name]} {
    dict lappend chain_order $chain $name
    dict set chain_of $name $chain
  }
}
close $in
if {![dict size $chain_of]} { utl::error FLW 1517 "ECO: no registers in $chain_file" }

# Leaf nets of each clock root, and the scan flops by root
set leaves {}
set flops_by_root {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $new_cells [string map {\\[ [ \\] ]} [$inst getName]]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [eco_clock_root $clock_net]
  dict set leaves $root [$clock_net getName] $clock_net
  dict lappend flops_by_root $root $inst
}

set clock_report {}
dict for {name entry} $new_registers {
  lassign $entry inst clock
  set location [$inst getLocation]
  if {![dict exists $leaves $clock]} {
    utl::error FLW 1518 "ECO: register $name has clock $clock, whose tree has no leaf"
  }
  # nearest leaf buffer of its clock
  set best ""
  set best_distance 0
  dict for {net_name net} [dict get $leaves $clock] {
    set driver [eco_driver_location $net]
    if {![llength $driver]} continue
    set distance [eco_distance $driver $location]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  # nearest chain register of the same clock root
  set neighbour ""
  set neighbour_distance 0
  foreach other [dict get $flops_by_root $clock] {
    set other_name [$other getName]
    if {![dict exists $chain_of $other_name]} continue
    set distance [eco_distance [$other getLocation] $location]
    if {$neighbour eq "" || $distance < $neighbour_distance} {
      set neighbour $other
      set neighbour_distance $distance
    }
  }
  if {$neighbour eq ""} { utl::error FLW 1519 "ECO: no chain register on $clock for $name" }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  # insert after the neighbour: the hop's old SI net now feeds the new
  # register, so the hop keeps any delay cell that the flow gave it
  set chain [dict get $chain_of [$neighbour getName]]
  set order [dict get $chain_order $chain]
  set position [lsearch -exact $order [$neighbour getName]]
  if {$position == [llength $order] - 1} {
    set next_input [[$block findInst scan_out${chain}_buffer] findITerm A]
  } else {
    set next_input [[$block findInst [lindex $order [expr {$position + 1}]]] findITerm SI]
  }
  if {$next_input eq "NULL"} { utl::error FLW 1520 "ECO: chain $chain has no register after [$neighbour getName]" }
  set hop_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $hop_net
  $next_input connect [[$inst findITerm QN] getNet]
  dict set chain_order $chain [linsert $order [expr {$position + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $chain
  lappend clock_report [format "%s clock %s leaf %s at %.1f um, chain %d after %s" $name $clock [$best getName] \
    [expr {$best_distance / double($dbu)}] $chain [$neighbour getName]]
}
set out [open [file join $reports eco1_registers.txt] w]
puts $out [join $clock_report "\n"]
close $out

# Chains for the shift check, in the flow's format
set out [open [file join $reports scan_chains.txt] w]
puts $out "# Scan chains of the ECO 1 database, written by flow/eco1.tcl from the release chains"
puts $out "# chain clock length polarity wire_um first last"
foreach chain [lsort -integer [dict keys $chain_order]] {
  set order [dict get $chain_order $chain]
  lassign [dict get $chain_header $chain] clock wire
  set length [llength $order]
  puts $out [format "chain %d %s %d %s %s %s %s" $chain $clock $length [expr {$length % 2 ? "inverting" : "true"}] \
    $wire [lindex $order 0] [lindex $order end]]
}
foreach chain [lsort -integer [dict keys $chain_order]] {
  foreach name [dict get $chain_order $chain] { puts $out "register $chain $name" }
}
close $out

# Hold and setup of the new paths
# The start database meets both at both corners, so what the repair finds
# lies on the new paths or next to them.
# Parasitics: the start extraction for every net that the edits left
# alone, estimates for the rest. r17 read the old extraction of the nets that
# gained loads and judged -134.6 ps of final setup as +63.0 ps.
# Nets of new, moved or resized cells, and the old and new net of each
# reconnected endpoint pin (a reconnected register's clock, scan and output
# nets stay as they are)
proc eco_touched_nets {} {
  global block start_cells reconnected_nets
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  foreach name [dict keys $reconnected_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  return $nets
}

# A clock leaf keeps its extraction when a new flop joins it, since the flop
# adds one pin to a routed leaf and an estimate of the whole leaf moves the
# clock arrival at every other flop on it.
proc eco_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clk(buf|load)} [lindex [split [[$iterm getInst] getName] /] end]]} {
      return 1
    }
  }
  return 0
}

proc eco_parasitics {mode tag} {
  set nets {}
  dict for {name net} [eco_touched_nets] {
    if {![eco_clock_net $net]} { dict set nets $name $net }
  }
  set list_file [file join $::env(RESULTS_DIR) eco1_${tag}_nets.txt]
  set out [open $list_file w]
  puts $out [join [dict keys $nets] "\n"]
  close $out
  # read_spef drops the parasitics of every net that its file lacks, so the
  # estimates of the touched nets go into one file with the extraction
  set estimate [file join $::env(RESULTS_DIR) 6_eco1_${tag}_estimate.spef]
  foreach old [glob -nocomplain [file rootname $estimate]*.spef] { file delete $old }
  estimate_parasitics $mode -spef_file $estimate
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  foreach corner {slow fast} {
    set written [glob -nocomplain [file rootname $estimate]*${corner}*.spef]
    if {[llength $written] == 1} {
      set corner_estimate [lindex $written 0]
    } elseif {[file exists $estimate]} {
      set corner_estimate $estimate
    } else {
      utl::error FLW 1536 "ECO: estimate_parasitics wrote no SPEF for the $corner corner"
    }
    set spef [file join $::env(RESULTS_DIR) 6_eco1_${tag}_${corner}.spef]
    utl::info FLW 1531 [exec $python [file join $::env(KCMP_FLOW_DIR) eco1_spef_filter.py] \
      [file join $::env(RESULTS_DIR) 6_eco1_start.spef] $list_file $spef $corner_estimate]
    read_spef -corner $corner $spef
  }
  utl::info FLW 1532 "ECO: [dict size $nets] touched nets estimated ($mode), the rest extracted"
}

eco_parasitics -placement placement
kcmp_timing_summary 6_eco1_edited
repair_design
eco_parasitics -placement repaired
# r18's test copy reached +15.3 ps on the estimate at a 15 ps margin and
# +2.8 ps at global route, too little to carry through the detailed route
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 0.5 -verbose} message]} {
  utl::warn FLW 1521 "ECO: hold repair stopped: $message"
}
# repair_timing estimates the nets that it touches and read +2.1 ps at the
# end of its hold repair where the parasitics above then gave -6.4 ps (r18),
# so the endpoint buffers see those parasitics again
eco_parasitics -placement hold
source [file join $::env(KCMP_FLOW_DIR) hold_endpoints.tcl]
eco_legalize
eco_parasitics -placement legal
kcmp_timing_summary 6_eco1_repaired

# Cells that the patch and the repairs added, and release cells that the
# repairs resized or moved, for the ECO's frozen table and goals
set added {}
set changed_lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { lappend changed_lines "resized $name $master [[$inst getMaster] getName]" }
  if {$location ne [$inst getLocation]} { lappend changed_lines "moved $name" }
}
set out [open [file join $reports eco1_added.txt] w]
puts $out [join [lsort $added] "\n"]
close $out
set out [open [file join $reports eco1_changed_cells.txt] w]
puts $out "# release cells that the ECO's repairs resized or moved"
puts $out [join [lsort $changed_lines] "\n"]
close $out
utl::info FLW 1533 "ECO: [llength $added] cells added by the patch and the repairs, [llength $changed_lines] release cells resized or moved"

# Touched nets lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    lappend changed $inst
  }
}
set nets [eco_touched_nets]
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 1522 "ECO: [llength $changed] new, moved or resized cells, [dict size $nets] nets to route"
set out [open [file join $reports eco1_nets.txt] w]
puts $out [join [lsort [dict keys $nets]] "\n"]
close $out
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco1.rpt]

# Timing at global route, the last point to judge the patch before the
# detailed route, which costs about as much as the release's (r09). The
# global-route estimate of every net read 130 ps more setup slack and 21 ps
# less hold slack than extraction on the start database, mostly in the clock
# trees, so only the touched nets keep their estimates.
eco_parasitics -global_routing global
kcmp_timing_summary 6_eco1_global
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 6_eco1_global_electrical.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > [file join $reports 6_eco1_global_setup.txt]
if {[info exists ::env(KCMP_ECO1_GLOBAL_ONLY)] && $::env(KCMP_ECO1_GLOBAL_ONLY)} {
  orfs_write_db [file join $::env(RESULTS_DIR) 6_eco1_global.odb]
  utl::info FLW 1528 "ECO: stopped after global routing"
  exit
}

# Detailed routing on the routed database
# A pin without an access point (DRT-1231) has stopped such a run on nets
# that it had not touched: their wires go as well and the router runs again.
set eco_drc_report [file join $reports 6_eco1_drc.rpt]
set route_start [clock seconds]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $eco_drc_report -droute_end_iter 30 -verbose 1} message]} break
  if {$attempt >= 2 || ![string match "*DRT-1231*" $message]} {
    utl::error FLW 1523 "ECO: detailed routing failed: $message"
  }
  set dropped 0
  foreach word [regexp -all -inline {\S+} $message] {
    set inst [$block findInst [lindex [split $word /] 0]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      dict set nets [$net getName] $net
      incr dropped
    }
  }
  utl::warn FLW 1524 "ECO: detailed routing stopped ($message), $dropped more nets lose their wires"
}

# Every net routed
set unrouted {}
foreach net [dict values $nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] || ![design_is_routed]} {
  utl::error FLW 1525 "ECO: nets left unrouted after detailed routing: [join $unrouted {, }]"
}
set markers [regexp -all -line {^violation type:} [read [open $eco_drc_report]]]
utl::info FLW 1526 "ECO: detailed routing took [expr {[clock seconds] - $route_start}] s and left $markers markers"

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 1527 "Placement violations after the ECO: [check_placement -verbose]"
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(RESULTS_DIR) 6_eco1_start.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# Timing of the routed ECO with its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_eco1_after.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
kcmp_timing_summary 6_eco1_after
