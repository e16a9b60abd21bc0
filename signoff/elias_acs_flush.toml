include = ["signoff/elias_acs.limits.toml", "signoff/elias_acs.common.toml", "signoff/elias_acs.100.toml"]
design = "designs/elias_acs_flush.json"
name = "elias_acs_flush"

[files]
synth = "build/flow/results/ihp-sg13g2/elias_acs/flush/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elias_acs/flush/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elias_acs/flush/6_final.gds"

# Release 1.2's routed top is the start. Only the cones of the changed
# registers are exchanged, so everything else keeps its place and the clock
# tree gains only the two new registers of the request count as sinks.
[frozen]
start = "build/flow/results/ihp-sg13g2/elias_acs/rejects/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ingress.request_held*", "_30491_", "_30492_", "_39470_", "_39471_", "_39472_",
  "_39474_", "_39475_", "_39476_", "_39477_", "_39478_", "_45904_",
  "_45905_", "_45906_", "_45907_", "_45908_", "_45909_", "_45910_",
  "_45911_", "_45912_", "_45913_", "_45914_", "_45915_", "_45916_",
  "_48163_", "_48164_", "_48955_", "_48956_", "_48958_"
]
reason = "the two registers of request_held are new sinks of the cap_clk leaves, and the other names are the 28 gates and repeaters of the old data cones of the write pointer and s_axis_tready, which drive nothing once the new cones are in (the ECO's own report lists them)"

# Bounds from the patch's synthesized cone: 49 gates and 2 registers, plus a
# quarter for repair buffers and diodes; the old cones' own part was 30
# cells in release 1.2's synthesized netlist, and half as much again is
# allowed for what the flow put on it; the nets are the cone's own and its
# 16 inputs, the clock, reset and scan joins, the old data nets and the
# removed cone's nets (about 120), and about one untouched neighbour for
# each new cell, as the detailed router ripped up in release 1.2.
[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 170

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words written on cap_clk and read on core_clk only while the synchronized Gray write pointer shows them written and no flush is seen; the pointer is cleared only after the same flush request has been seen on two cap_clk edges, so its jump to 0 reaches core_clk while reads are stopped"

[[fault]]
patch = "eco/faults/flush_early_clear.patch"
command = "tb/ingress_flush.sh build/eco/flush/rtl/top/acs_ingress.sv"
says = "stale beat popped"

[[fault]]
patch = "eco/faults/flush_request_carry.patch"
command = "tb/ingress_flush.sh build/eco/flush/rtl/top/acs_ingress.sv"
says = "stale beat popped"
