set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the timing views are written without the drivers, because
# write_timing_model would fold the driver into every arc of the model
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]

# command and error chain from the upstream station
set chain_inputs [get_ports {cmd_in_* err_in_*}]
set_input_delay {*}$core_edge -max 4.000 $chain_inputs
set_input_delay {*}$core_edge -min 0.000 $chain_inputs

# command and error chain to the downstream station
set chain_outputs [get_ports {cmd_out_* err_out_*}]
set_output_delay {*}$core_edge -max 6.000 $chain_outputs
set_output_delay {*}$core_edge -min 0.000 $chain_outputs

# partial sum to the combiner
set_output_delay {*}$core_edge -max 7.000 [get_ports psum_*]
set_output_delay {*}$core_edge -min 0.000 [get_ports psum_*]

# scan ports
set_input_delay {*}$core_edge -max 4.000 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_edge -min 0.000 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_edge -max 4.000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.000 [get_ports scan_out*]

# position
set_input_delay {*}$core_edge 0.000 [get_ports pair_id*]
# pair_id is tied at the top to the position of the instance and never
# changes while the clock runs, so it is held only to a bound of one period
set_max_delay $core_period -ignore_clock_latency -from [get_ports pair_id*]
# a static input has no hold requirement
set_false_path -hold -from [get_ports pair_id*]

# reset
set_input_delay {*}$core_edge 0.000 [get_ports core_rst_n]
# core_rst_n is asserted asynchronously and released through the partition's
# own synchronizer, so it is bounded by one core period from the pin instead
# of a clocked check
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# the bound above replaces the clocked checks, so hold is not checked either
set_false_path -hold -from [get_ports core_rst_n]
