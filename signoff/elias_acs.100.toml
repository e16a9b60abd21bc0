# modes and the partition's views at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/elias_acs_func.sdc", "constraints/elias_acs_interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elias_acs_shift.sdc", "constraints/elias_acs_interface.sdc"]

[[macro]]
name = "acs_pair"
lef = "build/flow/views/acs_pair.lef"
gds = "build/flow/results/ihp-sg13g2/acs_pair/base/6_final.gds"
lib = { slow = "build/flow/views/acs_pair_slow.lib", typical = "build/flow/views/acs_pair_typ.lib", fast = "build/flow/views/acs_pair_fast.lib" }
