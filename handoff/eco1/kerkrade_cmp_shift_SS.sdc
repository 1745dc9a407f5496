# Kerkrade-CMP scan shift mode (ps, fF)
# Hand-off copy for the top level at SS, written by make handoff

# Clocks
# The tester drives every clock port at 100 MHz in phase, so the six clocks
# are timed together here.
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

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
# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Design rules
# The same fanout bound as in the functional mode, for the read-mux selects.
set_max_fanout 64 [current_design]

# Every port is timed by the tester, 4 ns each way from the mean clock
# arrival of its own domain.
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
create_clock -name core_clk_at_registers -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 300 [get_clocks core_clk_at_registers]
set_clock_uncertainty -hold 8 [get_clocks core_clk_at_registers]
set_clock_latency 282.1 [get_clocks core_clk_at_registers]
create_clock -name rx_clk0_at_registers -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 300 [get_clocks rx_clk0_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk0_at_registers]
set_clock_latency 185.3 [get_clocks rx_clk0_at_registers]
create_clock -name rx_clk1_at_registers -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 300 [get_clocks rx_clk1_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk1_at_registers]
set_clock_latency 169.0 [get_clocks rx_clk1_at_registers]
create_clock -name rx_clk2_at_registers -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 300 [get_clocks rx_clk2_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk2_at_registers]
set_clock_latency 173.4 [get_clocks rx_clk2_at_registers]
create_clock -name rx_clk3_at_registers -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 300 [get_clocks rx_clk3_at_registers]
set_clock_uncertainty -hold 8 [get_clocks rx_clk3_at_registers]
set_clock_latency 177.7 [get_clocks rx_clk3_at_registers]
create_clock -name hclk_at_registers -period 10000 -waveform {0 5000}
set_clock_uncertainty -setup 300 [get_clocks hclk_at_registers]
set_clock_uncertainty -hold 8 [get_clocks hclk_at_registers]
set_clock_latency 63.5 [get_clocks hclk_at_registers]
proc at_mean_arrival {clock} {
  return [list -clock ${clock}_at_registers]
}

# core_clk: trigger, five chains and the test controls
set outside [at_mean_arrival core_clk]
set inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set outputs [get_ports {trig_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# rx_clkN: lane N and chain 5 + N
foreach lane {0 1 2 3} {
  set chain [expr {5 + $lane}]
  set outside [at_mean_arrival rx_clk$lane]
  set inputs [get_ports [list lane${lane}_data* lane${lane}_marker "scan_in\[$chain\]"]]
  set outputs [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# hclk: AHB-Lite and chain 9
set outside [at_mean_arrival hclk]
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[9]}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[9]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
# The tester holds every reset inactive while shifting. As in the functional
# mode, each reset asserts asynchronously at its synchronizer, so it has no
# input delay, the crossing bound from the port, and no hold or removal
# check. Timed against the tester's clocks instead, the first routed layout
# read hresetn against u_ahb_bridge/u_hreset_sync, a core_clk register,
# 216 ps short of hold (r06). Test mode bypasses the synchronizers, so here
# the bound and the hold cut reach every register and clock-gate enable that
# a reset drives in its domain (8,480 endpoints in r08, against 24
# synchronizer pins in the functional mode). Every check they take away is
# idle while shifting: the resets stand still, scan_en keeps the D inputs off
# the chains, and test mode holds every clock gate open.
set reset_inputs [get_ports {core_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n hresetn}]
set_max_delay -ignore_clock_latency 900 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# As in the functional mode, hresetn forces ahb_hreadyout high through one
# gate, and the path has no clock edge to meet, so its setup check is cut
# rather than read against the port's 4 ns output delay.
set_false_path -setup -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# Crossings
# While shifting, every scan flop takes its scan input, so the functional
# crossings carry nothing. They keep their functional bounds, so both modes
# ask the same of the layout, and no hold check between separate trees.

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
