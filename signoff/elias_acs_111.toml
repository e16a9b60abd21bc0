include = ["signoff/elias_acs_111.limits.toml", "signoff/elias_acs.common.toml"]
design = "designs/elias_acs_111.json"

# g111 is the routed top and g111_eco the same after its hold repair
[vars]
variant = "g111_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/elias_acs/g111/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elias_acs/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elias_acs/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elias_acs_111_func.sdc", "constraints/elias_acs_111_interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elias_acs_111_shift.sdc", "constraints/elias_acs_111_interface.sdc"]

[[macro]]
name = "acs_pair"
lef = "build/flow/views-111/acs_pair.lef"
gds = "build/flow/results/ihp-sg13g2/acs_pair/g111/6_final.gds"
lib = { slow = "build/flow/views-111/acs_pair_slow.lib", typical = "build/flow/views-111/acs_pair_typ.lib", fast = "build/flow/views-111/acs_pair_fast.lib" }

[[fault]]
patch = "eco/faults/rejects_no_saturation.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/rejects_odd_phase.patch"
fails = "bench"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words written on cap_clk and read on core_clk only while the synchronized Gray write pointer shows them written and no flush is seen; the pointer is cleared only after the same flush request has been seen on two cap_clk edges, so its jump to 0 reaches core_clk while reads are stopped"
