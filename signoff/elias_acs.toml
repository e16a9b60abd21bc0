include = ["signoff/elias_acs.limits.toml", "signoff/elias_acs.common.toml", "signoff/elias_acs.100.toml"]
design = "designs/elias_acs.json"

[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/elias_acs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elias_acs/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elias_acs/$variant/6_final.gds"

# This ingress clears its write pointer with cap_rst_n, in the same event
# that raises the flush request.
[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words written on cap_clk and read on core_clk only while the synchronized Gray write pointer shows them written"
