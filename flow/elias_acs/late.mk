# core_clk distribution: the tree builder clocks the top's registers, and a
# scripted trunk with one balancing delay reaches the partitions
export PRE_CTS_TCL = flow/elias_acs/clock_partitions.tcl
export POST_CTS_TCL = flow/elias_acs/post_cts.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
