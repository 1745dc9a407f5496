# Layout picture of a database: cells, macros and pins
# The supply straps are dropped in this session only (nothing is written),
# because at any useful width they hide the cells.
read_db $::env(KCMP_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1600 $::env(KCMP_IMAGE)
