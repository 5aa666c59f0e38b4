# map_detector functional mode

source /opt/signoff/sdc.tcl

# Hold scan shift off. The same port is the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# port drivers and loads
set lane_inputs [get_ports {cr_valid cr_start cr_i[*] cr_q[*]}]
set lane_outputs [get_ports {fec_valid fec_start fec_llr_i[*] fec_llr_q[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [concat [all_inputs] [all_outputs]]

# lane inputs from carrier recovery
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 360 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs

# LLR outputs to the FEC
set_output_delay {*}$core_edge -max 400 $lane_outputs
set_output_delay {*}$core_edge -min 0 $lane_outputs

# The core reset is asynchronous at the pin and feeds only the first stage of
# its synchroniser, which samples it as data. The bound keeps the wire from
# the pin short, and there is no clock to check hold against.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# The APB reset is asynchronous like the core reset, and is bounded alike.
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The APB reset also enters a synchroniser in the clk domain, which holds the
# core's settings load off. It gets the core reset's bound, so that the hold
# is on before the APB reset's own request toggle can reach the core.
set_max_delay 889 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]

# Settings crossing from pclk to clk. The held set is written a round before
# the core loads it and stays still until the acknowledge returns, so it only
# has to settle within a clk period. The held error clear travels with it.
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_settings_sync/held_*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_settings_sync/held_*}] -to [get_clocks clk]

# The request toggle enters the clk synchroniser. The bound leaves its second
# stage most of a clk period to resolve.
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_settings_sync/request*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_settings_sync/request*}] -to [get_clocks clk]

# The acknowledge toggle returns through the pclk synchroniser. It is bounded
# to the faster clock like the request, so the round time stays as specified.
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_settings_sync/acknowledge*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_settings_sync/acknowledge*}] -to [get_clocks pclk]

# The sticky framing error is a level that the pclk synchroniser samples.
set_max_delay 889 -ignore_clock_latency -from [get_cells {u_segment_ctrl/framing_error*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_segment_ctrl/framing_error*}] -to [get_clocks pclk]

# Scan ports. With scan_en at 0 the chains are idle, but scan_out still shows
# each chain's last flop, so the ports get a budget like the lane ports.
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 400 $core_chains_in
set_input_delay {*}$core_edge -min 0 $core_chains_in
set_output_delay {*}$core_edge -max 400 $core_chains_out
set_output_delay {*}$core_edge -min 0 $core_chains_out
set_input_delay {*}$apb_edge -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -max 400 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]
