# Block power grid
# M1 and M2 rails, M5 and M6 straps (M5 also over the SRAMs, whose supply
# pins are M4 bars), sparse M7 straps that join the horizontal M6 to the
# horizontal M8, and an M8/M9 mesh. The M9 straps are the block's pins.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.544 -pitch 27.0 -offset 6.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# V6 and V8 arrays at pdngen's default pitch break the kit's cut spacing
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the block's M5 straps cross their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

