source constraints/acs_pair_interface.sdc

# At 9 ns the outputs keep the time that their inside share had at 10 ns and
# give the whole nanosecond to the outside share. The earlier output delays
# are replaced, not added.
set_output_delay {*}$core_edge -max 5.000 $chain_outputs
set_output_delay {*}$core_edge -max 6.000 [get_ports psum_*]
