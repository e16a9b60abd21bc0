include = "signoff/acs_pair.limits.toml"
design = "designs/acs_pair.json"

[files]
synth = "build/flow/acs_pair/results/1_synth.v"
odb = "build/flow/acs_pair/results/6_final.odb"
gds = "build/flow/acs_pair/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the bench runs the partition inside the top, so the top's memories need models too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
