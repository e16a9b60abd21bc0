include = "signoff/acs_pair.limits.toml"
design = "designs/acs_pair.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acs_pair/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_pair/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_pair/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acs_pair_func.sdc", "constraints/acs_pair_interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_pair_shift.sdc", "constraints/acs_pair_interface.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmd_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "err_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cmd_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "err_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "psum_*"
modes = ["func", "shift"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the bench runs the partition inside the top, so the top's memories need models too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched into chains by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the partition's own two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["pair_id"]
reason = "tied at the top to the instance's position, so it never changes while the clock runs"

[[extra_bench]]
top = "acs_pair_tb"
files = ["tb/acs_pair_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = [
  "+test=sweeps +pair=0 +seed=1",
  "+test=sweeps +pair=1 +seed=2",
  "+test=sweeps +pair=2 +seed=3",
  "+test=sweeps +pair=3 +seed=4",
  "+test=saturate +pair=1 +seed=5",
  "+test=reset +pair=0 +seed=6",
  "+test=reset +pair=2 +seed=7",
  "+test=scan +pair=3 +seed=8"
]
