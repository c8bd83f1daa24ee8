# Functional mode (times in ps, loads in fF)
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty and propagation
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan off
# Scan shift is timed in its own mode, and functional operation needs scan_en low at every clock gate and scan flop.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drive and load
# A timing model is written with ::port_drivers 0, since the top drives the ports with cells of its own.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Channel stream, against clk
set channel_inputs [get_ports {s_axis_ch_tdata[*] s_axis_ch_tuser[*] s_axis_ch_tlast s_axis_ch_tvalid}]
set_input_delay {*}$core_outside -max 500 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_ch_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_ch_tready]

# Group stream, against clk
set group_outputs [get_ports {m_axis_grp_tdata[*] m_axis_grp_tlast m_axis_grp_tvalid}]
set_output_delay {*}$core_outside -max 445 $group_outputs
set_output_delay {*}$core_outside -min 0 $group_outputs
set_input_delay {*}$core_outside -max 445 [get_ports m_axis_grp_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_grp_tready]

# APB, against pclk
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan data ports, with the shift budgets
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# Scan data paths
# scan_in reaches only scan inputs, which scan_en held low deselects, and scan_out carries shift data alone,
# so neither has a functional path in this mode. Both are timed in the shift mode.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Raw core reset
# rst_n is asynchronous and reaches only asynchronous clears: both core reset synchronizers and the two
# stream handshake flops. Its wire is bounded to one core period so that the clear lands within a cycle,
# and it has no hold relation to either clock. The copy on pclk feeds only a two-flop ugs_sync, whose first
# stage takes the clear at any time against pclk. STA does not time through the clear arc, so that path has
# no constraint of its own; the same holds for the APB reset's copy on clk.
set core_reset_pins [get_pins {u_core_reset.stage*/RESETN u_core_reset_pclk.stage*/RESETN
  u_loader.s_axis_ch_tready*/RESETN u_out.m_axis_grp_tvalid*/RESETN}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins

# Raw APB reset
# presetn is asynchronous and reaches only the APB reset synchronizers and the pready flop, with the same bound.
set apb_reset_pins [get_pins {u_apb_reset.stage*/RESETN u_apb_reset_clk.stage*/RESETN u_apb.apb_pready*/RESETN}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_pins
set_false_path -hold -from [get_ports presetn] -to $apb_reset_pins

# Core reset seen by the APB side, pclk to clk
# The APB side's synchronized copy of the core reset returns to the core through a two-flop synchronizer, with
# the request's bound.
set core_ready_sync [get_pins {u_cdc.u_core_ready_sync.stage1*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $core_ready_sync
set_false_path -hold -from [get_clocks pclk] -to $core_ready_sync

# Request synchronizer, pclk to clk
# The request is a pclk flop sampled by a two-flop synchronizer. Its wire is bounded to one core period,
# which leaves the second stage a full cycle to resolve. The clocks have no phase relation, so hold is false.
set request_sync [get_pins {u_cdc.u_request_sync.stage1*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Held request fields, pclk to clk
# Address, write data and direction load before the request rises and hold until the acknowledge returns,
# so the core reads them at least two core cycles after they settle. One core period bounds their skew
# against the request.
set request_fields [get_cells {u_cdc.access_address[*]* u_cdc.access_write_data[*]* u_cdc.access_write$*}]
set_max_delay 1111 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Acknowledge synchronizer, clk to pclk
# Bounded like the request, to one core period, the shorter of the two clocks.
set acknowledge_sync [get_pins {u_cdc.u_acknowledge_sync.stage1*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Held response, clk to pclk
# Read data and error load before the acknowledge rises and hold until the next request, so APB reads them
# two pclk cycles after they settle. One core period bounds their skew against the acknowledge.
set response_fields [get_cells {u_cdc.response_data[*]* u_cdc.response_error$*}]
set_max_delay 1111 -ignore_clock_latency -from $response_fields -to [get_clocks pclk]
set_false_path -hold -from $response_fields -to [get_clocks pclk]
