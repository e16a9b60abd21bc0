set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set capture_edge [at_mean_arrival cap_clk]
set core_period [get_property [get_clocks core_clk] period]

# sample stream from the channelizer
set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$capture_edge -max 16.000 $sample_inputs
set_input_delay {*}$capture_edge -min 0.000 $sample_inputs
set_output_delay {*}$capture_edge -max 16.000 [get_ports s_axis_tready]
set_output_delay {*}$capture_edge -min 0.000 [get_ports s_axis_tready]

# message stream to the payload processor
set message_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -max 5.500 $message_outputs
set_output_delay {*}$core_edge -min 0.000 $message_outputs
set_input_delay {*}$core_edge -max 5.000 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.000 [get_ports m_axis_tready]

# scan ports, chain 0 on cap_clk and the others on core_clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4.000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.000 $core_scan_inputs
set_output_delay {*}$core_edge -max 4.000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.000 $core_scan_outputs
set_input_delay {*}$capture_edge -max 4.000 [get_ports scan_in[0]]
set_input_delay {*}$capture_edge -min 0.000 [get_ports scan_in[0]]
set_output_delay {*}$capture_edge -max 4.000 [get_ports scan_out[0]]
set_output_delay {*}$capture_edge -min 0.000 [get_ports scan_out[0]]

# the clocks are asynchronous and meet only in the ingress, where the Gray
# pointers, the flush handshake and the resets cross through two-stage
# synchronizers; each crossing is bounded to one core period so that the
# Gray bits arrive within one sampling cycle of each other
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_clk]
# the synchronizers take any arrival time relative to the other clock, so the
# crossings have no hold requirement
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]

set_input_delay {*}$core_edge 0.000 [get_ports core_rst_n]
set_input_delay {*}$capture_edge 0.000 [get_ports cap_rst_n]
# both resets are asserted asynchronously and released through a synchronizer
# in each domain, so they are bounded by one core period from the pin instead
# of a clocked check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cap_rst_n}]
# the bound above replaces the clocked checks, so hold is not checked either
set_false_path -hold -from [get_ports {core_rst_n cap_rst_n}]
