# The kit's extra rules run each deck on a single core. On the top three of
# the six took 49 to 72 minutes each (route-8, no marker), and that run was
# stopped before the other three ended. A release of this size leaves them
# out, and so does every run of the top.
[decks]
extra_rules = false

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.flush_ack", "u_ingress.flush_request", "u_ingress.read_gray", "u_ingress.write_binary[3]", "u_ingress.write_gray"]
reason = "Gray read and write pointers and the flush request and acknowledge of the reset handshake, each through a two-stage acs_sync; synthesis merged the top bit of the write pointer's Gray and binary forms"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cap_rst_n"]
to = ["u_cap_rst_sync.stage1", "u_cap_rst_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the capture domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset is seen in the capture domain through a two-stage acs_sync (u_core_reset_seen), which lowers s_axis_tready"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_pair*.core_rst_n"]
modes = ["func"]
reason = "each partition releases the reset through its own two-stage synchronizer, whose scheme is checked at the partition's own level"
