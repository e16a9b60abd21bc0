include = ["signoff/elias_acs.limits.toml", "signoff/elias_acs.common.toml", "signoff/elias_acs.100.toml"]
design = "designs/elias_acs_rejects.json"
name = "elias_acs_rejects"

[files]
synth = "build/flow/results/ihp-sg13g2/elias_acs/rejects/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/elias_acs/rejects/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/elias_acs/rejects/6_final.gds"

# Release 1.1's routed top after its hold repair is the start. Only the cones
# of the changed registers are exchanged, so everything else keeps its place
# and the clock tree gains only the six new registers as sinks.
[frozen]
start = "build/flow/results/ihp-sg13g2/elias_acs/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_redetector.u_writer.rejected*",
  "_32311_", "_32312_", "_32313_", "_32315_", "_32316_", "_32317_",
  "_32319_", "_32320_", "_32321_", "_32322_", "_32324_", "_32325_",
  "_32326_", "_32327_", "_32328_", "_32330_", "_32331_", "_32332_",
  "_32333_", "_32334_", "_32335_", "_32336_", "_32337_", "_32338_",
  "_32339_", "_32340_", "_32341_", "_32342_", "_32343_", "_32344_",
  "_32345_", "_32346_", "_32347_", "_32348_", "_32349_", "_32350_",
  "_32351_", "_32352_", "_32353_", "_32354_", "_32355_", "_32356_",
  "_32357_", "_32358_", "_32359_", "_32360_", "_32361_", "_32362_",
  "_32363_", "_32364_", "_32365_", "_32366_", "_32367_", "_32368_",
  "_32369_", "_32370_", "_32371_", "_32372_", "_32373_", "_32374_",
  "_32375_", "_32376_", "_32377_", "_32378_", "_32379_", "_32380_",
  "_32381_", "_32382_", "_32383_", "_32385_", "_32386_", "_32387_",
  "_32388_", "_32389_", "_32390_", "_32391_", "_32392_", "_32393_",
  "_32394_", "_32395_", "_32396_", "_32397_", "_32398_", "_32399_",
  "_32400_", "_32401_", "_32402_", "_32403_", "_32404_", "_32405_",
  "_32406_", "_32407_", "_32408_", "_32409_", "_32410_", "_32411_",
  "_32412_", "_32413_", "_32414_", "_32415_", "_32416_", "_32417_",
  "_32418_", "_32419_", "_32420_", "_32421_", "_32422_", "_32423_",
  "_32424_", "_32425_", "_32426_", "_32427_", "_32428_", "_32429_",
  "_32430_", "_32431_", "_32432_", "_32433_", "_32434_", "_32435_",
  "_32436_", "_32437_", "_32438_", "_32439_", "_32440_", "_32441_",
  "_32442_", "_32443_", "_32444_", "_32445_", "_32446_", "_32447_",
  "_32448_", "_32449_", "_32450_", "_32451_", "place8450"
]
reason = "the six registers of the rejected-frame count are new sinks of the engine clock's leaves, and the other names are the 136 gates and one repeater of the old data cone of push_data[13:8], which drive nothing once the new cone is in (the ECO's own report lists them)"

# Bounds from the patch's synthesized cone: 343 gates and 6 registers, plus a
# quarter for repair buffers and diodes; the old cone's own part was 136 gates
# in the release's synthesized netlist, and half as much again is allowed for
# the repeaters, delay cells and diodes that the flow put on it; the nets are
# the cone's own, its 191 inputs and the scan, clock and reset joins, plus
# the repair's.
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[[fault]]
patch = "eco/faults/rejects_no_saturation.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/rejects_odd_phase.patch"
fails = "bench"

# This ingress clears its write pointer with cap_rst_n, in the same event
# that raises the flush request.
[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage"]
reason = "FIFO words written on cap_clk and read on core_clk only while the synchronized Gray write pointer shows them written"
