source constraints/acs_pair_shift.sdc
