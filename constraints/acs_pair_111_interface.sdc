source constraints/acs_pair_interface.sdc

# At 9 ns the outputs keep the time that their inside share had at 10 ns and
# give the whole nanosecond to the outside share. The earlier output delays
# are replaced, not added.
set_output_delay {*}$core_edge -max 5.000 $chain_outputs
set_output_delay {*}$core_edge -max 6.000 [get_ports psum_*]

# The chain outputs drive the next partition's inputs, whose timing view
# allows at most 0.475 ns at the slow corner. The station registers sit at
# the west edge, and a small port buffer driving the 0.9 mm to the east pins
# gave 0.543 ns there, so the outputs are held below that limit here.
set_max_transition 0.400 [get_ports {cmd_out_* err_out_*}]
