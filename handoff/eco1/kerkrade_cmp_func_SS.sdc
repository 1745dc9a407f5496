# Kerkrade-CMP functional mode (ps, fF)
# Hand-off copy for the top level at SS, written by make handoff

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 2000 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test controls
# Functional operation keeps the reset synchronizers in the path and the
# clock gates under their functional enables.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional input. The scan flops' scan-input
# checks have no condition on the enable, so the shift paths stay timed.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Design rules
# The read-mux selects fan out to a hundred or more AND-OR inputs. At the fast
# corner, whose pin capacitance is the higher, one driver of 110 loads gave
# 327 ps against the 320 ps slew limit, and the resizer's slew repair looks
# only at the slow corner. A fanout bound splits such nets at every corner.
set_max_fanout 64 [current_design]

# Port delays on the trigger and AHB-Lite ports count from the mean clock
# arrival at the registers, taken again once the clock trees are built.
# Here make handoff has measured that arrival on the final layout, with
# sign-off's parasitics at SS. Each clock has a virtual twin,
# CLOCK_at_registers, with the mean as its latency, and the port delays below
# count from the twin. Sign-off counts them from the register nearest the
# mean instead, at its early arrival in hold and its late arrival in setup.
# Arrivals in ps:
#
#   clock        mean   early    late  register nearest the mean
#   core_clk    282.1   262.1   302.0  u_deskew/g_store[0].u_skew_store/g_entry[4].entry_q[1]$_DFF_P_/CLK
#   rx_clk0     185.3   171.5   199.1  u_lane_buffer0/g_entry[12].entry_q[53]$_DFF_P_/CLK
#   rx_clk1     169.0   156.3   181.7  u_lane_buffer1/g_entry[5].entry_q[34]$_DFF_P_/CLK
#   rx_clk2     173.4   160.5   186.3  u_lane_buffer2/g_entry[15].entry_q[47]$_DFF_P_/CLK
#   rx_clk3     177.7   164.4   190.9  u_lane_buffer3/g_entry[1].entry_q[2]$_DFF_P_/CLK
#   hclk         63.5    58.4    68.5  u_ahb_slave/ahb_hrdata[29]$_SDFFE_PN0P_/CLK
create_clock -name core_clk_at_registers -period 1000 -waveform {0 500}
set_clock_uncertainty -setup 30 [get_clocks core_clk_at_registers]
set_clock_uncertainty -hold 8 [get_clocks core_clk_at_registers]
set_clock_latency 282.1 [get_clocks core_clk_at_registers]
create_clock -name rx_clk0_at_registers -period 2000 -waveform {0 1000}
set_clock_uncertainty -setup 60 [get_clocks rx_clk0_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk0_at_registers]
set_clock_latency 185.3 [get_clocks rx_clk0_at_registers]
create_clock -name rx_clk1_at_registers -period 2000 -waveform {0 1000}
set_clock_uncertainty -setup 60 [get_clocks rx_clk1_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk1_at_registers]
set_clock_latency 169.0 [get_clocks rx_clk1_at_registers]
create_clock -name rx_clk2_at_registers -period 2000 -waveform {0 1000}
set_clock_uncertainty -setup 60 [get_clocks rx_clk2_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk2_at_registers]
set_clock_latency 173.4 [get_clocks rx_clk2_at_registers]
create_clock -name rx_clk3_at_registers -period 2000 -waveform {0 1000}
set_clock_uncertainty -setup 60 [get_clocks rx_clk3_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk3_at_registers]
set_clock_latency 177.7 [get_clocks rx_clk3_at_registers]
create_clock -name hclk_at_registers -period 4000 -waveform {0 2000}
set_clock_uncertainty -setup 120 [get_clocks hclk_at_registers]
set_clock_uncertainty -hold 8 [get_clocks hclk_at_registers]
set_clock_latency 63.5 [get_clocks hclk_at_registers]
proc at_mean_arrival {clock} {
  return [list -clock ${clock}_at_registers]
}

# Lanes, launched by the PHY against the rx_clk pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_marker]]
  set_input_delay -clock rx_clk$lane -max 800 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 100 $lane_inputs
}

# Trigger to the acquisition controller
set core_outside [at_mean_arrival core_clk]
set trigger_outputs [get_ports trig_*]
set_output_delay {*}$core_outside -max 500 $trigger_outputs
set_output_delay {*}$core_outside -min 0 $trigger_outputs

# AHB-Lite
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan chains
# The tester uses the chain ports in shift only. Here each keeps the shift
# budget's share of its chain clock's period, two fifths.
foreach {chain clock budget} {
  0 core_clk 400
  1 core_clk 400
  2 core_clk 400
  3 core_clk 400
  4 core_clk 400
  5 rx_clk0 800
  6 rx_clk1 800
  7 rx_clk2 800
  8 rx_clk3 800
  9 hclk 1600
} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets
# Each reset asserts asynchronously at its synchronizer and reaches other
# domains only through two flops, so it gets the crossing bound and no hold
# check.
set reset_inputs [get_ports {core_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n hresetn}]
set_max_delay -ignore_clock_latency 900 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# hresetn also forces ahb_hreadyout high through one gate, so that HREADYOUT
# is high from the fall of the reset, as AHB-Lite requires. The path has no
# hclk edge to meet: the reset asserts asynchronously, and at its release
# hreadyout_q is already high, so the port does not change. The bound above
# would count the port's 1.8 ns output delay against it, so its setup check
# is cut here. Hold is already cut for every reset.
set_false_path -setup -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# Lane buffer crossings, rx_clkN and core_clk
# Each bound runs from the launching clock to the named first stage or
# capture register. Synthesis renames and merges the launching registers (the
# top Gray bit is also the binary pointer's top bit), so they are not named.
foreach lane {0 1 2 3} {
  set buffer u_lane_buffer$lane
  set rx_clock [get_clocks rx_clk$lane]
  set core_clock [get_clocks core_clk]

  # Gray pointers change one bit per write or read, so the bus needs only the
  # specification's 800 ps source-to-synchronizer bound, and no hold check.
  set to [get_pins $buffer/u_write_gray_sync/stage1_q*/D]
  set_max_delay -ignore_clock_latency 800 -from $rx_clock -to $to
  set_false_path -hold -from $rx_clock -to $to
  # read pointer, the same rule
  set to [get_pins $buffer/u_read_gray_sync/stage1_q*/D]
  set_max_delay -ignore_clock_latency 800 -from $core_clock -to $to
  set_false_path -hold -from $core_clock -to $to

  # An entry is read only after its write has passed the write-pointer
  # synchronizer, so the path is bounded by the elastic-buffer read limit.
  # The read register drives the read_word output and takes its name.
  set to [get_pins $buffer/read_word*/D]
  set_max_delay -ignore_clock_latency 900 -from $rx_clock -to $to
  set_false_path -hold -from $rx_clock -to $to

  # The overflow toggle enters a two-flop synchronizer.
  set to [get_pins $buffer/u_overflow_sync/stage1_q*/D]
  set_max_delay -ignore_clock_latency 900 -from $rx_clock -to $to
  set_false_path -hold -from $rx_clock -to $to

  # The lane's reset state enters core_clk through a two-flop synchronizer.
  set to [get_pins $buffer/u_lane_reset_sync/stage1_q*/D]
  set_max_delay -ignore_clock_latency 900 -from $rx_clock -to $to
  set_false_path -hold -from $rx_clock -to $to
}

# AHB-Lite bridge crossings, hclk and core_clk
set bridge u_ahb_bridge
set bus_clock [get_clocks hclk]
set core_clock [get_clocks core_clk]

# The request toggle enters a two-flop synchronizer.
set to [get_pins $bridge/u_request_sync/stage1_q*/D]
set_max_delay -ignore_clock_latency 900 -from $bus_clock -to $to
set_false_path -hold -from $bus_clock -to $to

# The held request stays still from the toggle until the acknowledge, and the
# core reads it only after the synchronized toggle plus one register.
set to [get_pins [list $bridge/bus_address*/D $bridge/bus_write*/D $bridge/bus_wdata*/D]]
set_max_delay -ignore_clock_latency 900 -from $bus_clock -to $to
set_false_path -hold -from $bus_clock -to $to

# The acknowledge toggle enters a two-flop synchronizer.
set to [get_pins $bridge/u_acknowledge_sync/stage1_q*/D]
set_max_delay -ignore_clock_latency 900 -from $core_clock -to $to
set_false_path -hold -from $core_clock -to $to

# The response changes only with the acknowledge toggle, and the slave reads
# it only after that toggle has passed its synchronizer.
set to [get_pins [list u_ahb_slave/state_q*/D u_ahb_slave/*hrdata*/D u_ahb_slave/*hresp*/D u_ahb_slave/*hreadyout*/D]]
set_max_delay -ignore_clock_latency 900 -from $core_clock -to $to
set_false_path -hold -from $core_clock -to $to
