# Before the clock trees: scan chains, clock wire model, SRAM clock pins
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

set block [ord::get_db_block]

# Scan chains
# Stitched here, on the legal placement, so the chains follow the registers'
# final locations. A database that already holds the chain output buffers
# was stitched by an earlier stage.
set stitch_script [file join $::env(KCMP_FLOW_DIR) scan_stitch.tcl]
if {[$block findInst scan_out0_buffer] ne "NULL"} {
  utl::info FLW 940 "Scan chains already stitched"
} elseif {[file exists $stitch_script]} {
  source $stitch_script
} else {
  utl::warn FLW 941 "No scan stitch script: the trees are built without scan chains"
}

# Clock wires on M5
# The platform models clock wires at about 51 ohm/um, M5 has 19. The tree's
# nets are routed from M4 up (route.mk).
set_wire_rc -clock -layer M5

# SRAM clock pins off the tool's tree
# The tree builder puts macros on a macro tree of their own, which clocked
# them far ahead of the registers. The pins are taken off the clock net here
# and given their own buffers after the registers' tree is built
# (cts_sram_clocks.tcl).
set ::kcmp_sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "SRAM [$inst getName] has no clock net"
  }
  dict set ::kcmp_sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 943 "[dict size $::kcmp_sram_clock_nets] SRAM clock pins taken off [lsort -unique [dict values $::kcmp_sram_clock_nets]]"

# Clock gates in SLVT
# The RTL's clock gates are RVT, the one cell in a gated branch that is not
# SLVT. On r05's global route a register behind a gate was clocked 15 ps
# after the register tree at the slow corner and 64 ps before it at the fast
# one, a hold miss that its scan path could not absorb.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 944 "$gates clock gates swapped to ICGx1_ASAP7_75t_SL"
