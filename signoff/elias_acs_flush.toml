include = ["signoff/elias_acs.limits.toml", "signoff/elias_acs.common.toml", "signoff/elias_acs.100.toml"]
design = "designs/elias_acs_flush.json"
name = "elias_acs_flush"

[files]
synth = "build/flow/results/ihp-sg13g2/elias_acs/flush/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elias_acs/flush/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elias_acs/flush/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/elias_acs/rejects/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "pending"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words written on cap_clk and read on core_clk only while the synchronized Gray write pointer shows them written and no flush is seen; the pointer is cleared only after the flush request has passed a cap_clk synchronizer, so its jump to 0 reaches core_clk while reads are stopped"
