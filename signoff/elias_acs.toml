include = "signoff/elias_acs.limits.toml"
design = "designs/elias_acs.json"

[files]
synth = "build/flow/results/ihp-sg13g2/elias_acs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elias_acs/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elias_acs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elias_acs_func.sdc", "constraints/elias_acs_interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elias_acs_shift.sdc", "constraints/elias_acs_interface.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched into chains by location after global placement, in the top and in each partition"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "acs_pair"
lef = "build/flow/views/acs_pair.lef"
gds = "build/flow/results/ihp-sg13g2/acs_pair/base/6_final.gds"
lib = { slow = "build/flow/views/acs_pair_slow.lib", typical = "build/flow/views/acs_pair_typ.lib", fast = "build/flow/views/acs_pair_fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 5.5]
