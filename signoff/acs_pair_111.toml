include = "signoff/acs_pair_111.limits.toml"
design = "designs/acs_pair_111.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acs_pair/g111/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acs_pair/g111/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acs_pair/g111/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acs_pair_111_func.sdc", "constraints/acs_pair_111_interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_pair_111_shift.sdc", "constraints/acs_pair_111_interface.sdc"]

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
output_ns = [0.0, 5.0]

[[timing.port]]
name = "err_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "psum_*"
modes = ["func", "shift"]
output_ns = [0.0, 6.0]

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
top = "elias_acs_tb"
files = [
  "rtl/top/acs_ingress.sv",
  "rtl/top/acs_dispatch.sv",
  "rtl/top/acs_covar_mem.sv",
  "rtl/top/acs_covariance.sv",
  "rtl/top/acs_job_table.sv",
  "rtl/top/acs_cmd_launch.sv",
  "rtl/top/acs_sequencer.sv",
  "rtl/top/acs_combiner.sv",
  "rtl/top/acs_hdlc_receiver.sv",
  "rtl/top/acs_msg_writer.sv",
  "rtl/top/acs_redetector.sv",
  "rtl/top/acs_status_counts.sv",
  "rtl/top/acs_msg_mem.sv",
  "rtl/top/acs_msg_queue.sv",
  "rtl/top/elias_acs.sv",
  "tb/elias_acs_tb.sv"
]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = [
  "+test=collide +seed=1 +period_ns=9",
  "+test=config_mid +seed=2 +period_ns=9",
  "+test=framing +seed=3 +period_ns=9",
  "+test=workload +seed=4 +period_ns=9",
  "+test=sweep_k +seed=5 +period_ns=9",
  "+test=reset_cap +seed=6 +period_ns=9",
  "+test=reset_core +seed=7 +period_ns=9",
  "+test=reset_both +seed=8 +period_ns=9",
  "+test=msg_reset +seed=9 +period_ns=9",
  "+test=dup_queue +seed=10 +period_ns=9",
  "+test=abandon +seed=11 +period_ns=9",
  "+test=column_wait +seed=12 +period_ns=9"
]
