include = "signoff/elias_acs.limits.toml"
design = "designs/elias_acs.json"

[files]
synth = "build/flow/elias_acs/results/1_synth.v"
odb = "build/flow/elias_acs/results/6_final.odb"
gds = "build/flow/elias_acs/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
