source flow/acs_pair_111/clock_memories.tcl
source flow/scripts/post_cts.tcl
