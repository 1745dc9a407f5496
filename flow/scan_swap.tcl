# Scan flop swap, ahead of placement
# scan_replace fails on ASAP7, so each DFFHQNxN becomes an SDFH of the same
# Vt, with SE on scan_en. The x1 flops become SDFHx2: SDFHx1 has its D and
# SI pins as M2 shapes 31 nm apart on one track, and with SDFHx2 and SLVT
# clock gates the hold repair at global route stopped at +1.6 ps instead of
# -10.5 ps (r06). SI goes to VSS, which the timer takes as a
# constant low, until the chains are stitched after placement. The reset
# synchronizers' flops (DFFASRHQN) have no scan twin and stay.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} continue
  set scan_drive [expr {max($drive, 2)}]
  set scan_master [$db findMaster SDFHx${scan_drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "No SDFHx${scan_drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $ground
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} { incr left }
}
utl::info FLW 911 "Scan swap: $swapped flops now SDFH, $left DFFHQN left"
if {$left} {
  utl::error FLW 912 "Scan swap left $left DFFHQN flops"
}
