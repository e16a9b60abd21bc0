# clock tree
export PRE_CTS_TCL = flow/acs_pair_111/port_buffers.tcl
export PORT_BUFFER_CELL = sg13g2_buf_8
export POST_CTS_TCL = flow/acs_pair_111/post_cts.tcl
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd1_1
