# Elias-ACS

Elias-ACS is a multi-antenna AIS collision separator for an orbit receiver,
built in IHP SG13G2 at 100 MHz. Eight antennas deliver 8-bit I/Q samples of
both AIS channels. Each slot is stored, a constant-modulus beamformer is swept
over it once per source, and every beam is demodulated, HDLC-decoded,
CRC-checked and de-duplicated into messages on a 32-bit AXI4-Stream. The top
`elias_acs` holds the shared logic and two SRAMs. The partition `acs_pair`,
one per antenna pair with two slot memories, is placed four times in a row
east of it.

![elias_acs routed](doc/images/elias_acs_route.png)

The design is **not signed off**. Both levels are routed to GDS. The
partition `acs_pair` gives SIGNOFF PASS and passed its release bars in
release 1.0. The top `elias_acs` gives SIGNOFF FAIL in the latest run
(route-9) on two pins of its electrical check, and on the record of its
figures, which has since been updated. Its mutant bar is open on a fault
of the `signoff` command, whose proofs stop at a CPU limit that its
patience setting does not raise; the project's output comparison stands
in. Routing, DRC, LVS and antennas of the top are clean, flat timing closes
across both levels, and idle power, loop latency, scan shift, the
four-state check and the layout checks pass. Release 1.1 has not been made.

## Targets and results

Figures are from run route-9 (runs/route-7.rst): the flow of commit
077c132, signed off at commit 21a965f, with the RTL of commit 64d1a10. Its
partition was rebuilt from an empty build folder with the netlist and
layout of route-2. Sign-off excerpts are in runs/route-9/.

| Target | Required | Result | Source |
|---|---|---|---|
| `acs_pair` sign-off | SIGNOFF PASS | PASS, 30 checks (`--release` passed in release 1.0, same layout) | runs/route-9/acs_pair_signoff.txt |
| `elias_acs` sign-off | SIGNOFF PASS | FAIL: `electrical` (2 pins), `record` (figures moved, since recorded); `mutants` open (tool) | runs/route-9/elias_acs_signoff.txt |
| setup, slow corner, OCV 5%, both modes | 0 or better | `acs_pair` +0.565 ns; `elias_acs` +1.150 ns | signoff |
| hold, every corner, both modes | 0 or better | `acs_pair` +0.081 ns; `elias_acs` +0.050 ns | signoff |
| flat timing across both levels | closes | closes in both modes at both corners: setup +0.565 ns (slow), hold +0.050 ns (fast), every bus positive | `scripts/flat_timing.sh`, runs/route-9/buses.txt |
| partition timing model | no more than 30 ps optimistic | every row within 30 ps (0.026 ns at most); FAIL on the transition at `u_pair0/core_clk` (0.136 ns against 0.125) | `scripts/model_check.sh`, runs/route-9/model_check.txt |
| loop latency | at most 16, equal for all four | 13 cycles in all four instances, on the RTL and on the final netlists | `scripts/loop_latency.sh` |
| sweep | at most 540 cycles | 528 | bench figure `sweep_cycles` |
| idle standard-cell power | at most 15% of full load | `acs_pair` 6.5%; `elias_acs` 6.5% (1.108 of 17.045 mW), final layouts | `scripts/idle_power.sh`, runs/route-9/idle_power.txt |
| static IR drop | 1.5% a level | `acs_pair` 0.086%; `elias_acs` 0.064% | signoff |
| DRC, LVS, routing, antennas | clean | clean at both levels; the top judges the partitions' pins by their antenna values | signoff |
| die area | the specification's outline | `acs_pair` 1,099,113 um2; `elias_acs` 6,087,660 um2, both within the goals | signoff goals |
| partition aspect | about 1.3 | 1.302 (900 x 1171.8 um core) | floorplan check |
| partition utilization | 52% | 55.2% routed (cells over the core left free by the memories and halos) | layout check |
| top aspect | about 4 | 4.009 (4940.16 x 1232.28 um) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| cells, `acs_pair` | about 15,000 | 17,524 after synthesis, 19,300 placed | signoff |
| cells, `elias_acs` own | about 15,000 | 30,696 after synthesis, 32,847 placed (specification, RTL, gives the causes) | signoff |
| scan chains | every chain shifts | 2 partition and 15 top chains pass; longest 641 flops | `scripts/scan_shift.sh` |
| partial sums on TopMetal2 | over the partitions | all 164 crossing bits | `make check-layout` |
| separation | colliding messages decoded | 331 of 400 beamformed, 3 on any single antenna | runs/model_separation.rst |

## What is closed and what is open

Closed: specification, interface, integration notes, bus plan and review
table (doc/); the bit-exact reference model and stimulus generator; the RTL
of both levels at full size, with a root clock gate for every top unit; the
top's bench and the partition's own port-level bench, which is its main
bench; the flow of both levels to GDS with a scripted core_clk trunk and a
TopMetal2 track with fixed repeaters for every net that crosses a
partition; partition views written from sign-off's extraction of each
corner under the transitions that the top presents, with antenna values in
the abstract, read alike by the top's flow, its sign-off and the hand-off;
routing, DRC, LVS and antennas of both levels; the partition's sign-off;
the project's own scripts for scan shift, loop latency (RTL and
netlists), idle power, flat timing with bus slack by bus, the mutant
output comparison, the floorplan, layout and partial-sum layer checks;
hand-off views (`make handoff`, which fails on an abstract without antenna
values); CI (11 steps in 11:32 on a clean clone of 3616bc6 with an empty
HOME).

RTL: frozen at df56179 and changed at 64d1a10 for the idle power report and
review findings R3-1, R3-4 and R3-8 (runs/route-2.rst).

Open, each listed in signoff/pending:

- `elias_acs:electrical`: the transition at `u_pair0/core_clk` is 0.136 ns
  at the slow corner against the partition view's limit of 0.125 ns, set
  by the top's clock trunk, which no repair touches; and a read data pin
  of `u_msg_mem` drives 64.67 fF against 64 fF after the repair stage's
  own route. First attempt.
- `model_check`: every row lies within 30 ps, but the same clock pin's
  transition is above the range that the views were made with. First
  attempt.
- `elias_acs:mutants` (a fault of the command): 24 of 30 caught against a
  bar of 26. The proof of each survivor stops at 20 s of CPU, and
  `patience = 4` left that limit unchanged (runs/route-7.rst). In its
  place `scripts/mutant_compare.sh` shows every top output of each
  survivor equal to the unmutated design's in every cycle of the bench's
  runs from five start states. That is a simulation, not a proof; the
  specification (Verification) gives the reason in the RTL for each.

Other known limits:

- The model is pessimistic by up to 0.5 ns on the chain paths into
  `u_pair1` to `u_pair3`, whose inputs are characterized at the slowest
  transition that any instance sees.
- The antenna gate and diffusion areas of the partition's pins carry no
  layer, so a diode or driver that a pin reaches through Metal4 or Metal5
  is counted at Metal3 too (18 inputs and 55 outputs).
- DRC density was not checked by signoff (its note); no fill for metal
  density is inserted beyond the flow's own. The kit's extra DRC rules are
  left out of the top's sign-off, as at a release of its size; route-8 ran
  three of the six decks with no marker.

## Releases

A clone of the repository carries no tags, so each release is named by its
commit; the tag is only a convenience.

Release 1.0 is commit f81932c (tag `v1.0`), with its record in
runs/release-1.0.rst. A clean checkout of eb7eb59 built both levels, and
`make signoff`, `signoff run --release` at both levels, `make handoff` and
the model check ran on that build at f81932c, which changes no input of a
build stage. `acs_pair` gave SIGNOFF PASS and passed `--release`;
`elias_acs` gave SIGNOFF OPEN and failed `--release` on the mutant bar
alone. Its partition views carried the flow's nominal parasitics at every
corner, and its timing model was up to 0.358 ns optimistic.

Release 1.1 has not been made. It needs the two misses above closed, then
a fresh clone of the release commit with an empty build folder, `make
signoff` in one go, `signoff run --release` at both levels and `make
handoff` at that same commit.

## Hand-off views

`make handoff` writes these into build/handoff from the final database of
each level; it fails when one of them is missing or empty, or a tool
reports an error.

| File | Level | Corner or mode |
|---|---|---|
| `elias_acs.gds`, `acs_pair.gds` | top (four partitions and ten memories merged), partition | |
| `elias_acs.lef`, `acs_pair.lef` | top, partition | |
| `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | both | slow (1.08 V, 125 C), typical, fast |
| `elias_acs.v`, `acs_pair.v` | both, final with scan | |
| `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` | both | slow, typical, fast |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | both | `func`, `shift` |

The files of the latest run (route-9) were built in a working build folder; release 1.0's came from a clean checkout (runs/release-1.0.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts, Yosys
with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, signoff's lock, design, bench, coverage and mutants at both levels, both multiplier builds with the largest configuration, the partition through detailed placement with its floorplan check, and signoff's early checks of both levels |
| `make route` | both levels to GDS, with the partition's views and the top's hold repair |
| `make signoff` | `make route`, then signoff at both levels, the project's own checks, the hand-off and the model check (scripts/signoff.sh); about an hour after the route, outside CI |
| `make handoff` | GDS, LEF, Liberty and SPEF by corner, netlists and SDC by mode of both levels, in build/handoff |
| `make place check-floorplan` | both levels through placement, and the floorplan check |
| `tb/regress.sh 2` or `tb/regress.sh 1` | the bench runs of both levels in one build, with the gate-rule checks bound in (`long` adds the largest configuration) |
| `scripts/model_check.sh` | the partition's timing model against flat timing, by port group and instance, and the transitions at its pins against the views' range |
| `scripts/boundary_slews.sh` | measures the transitions that the top presents at the partitions' pins and widens flow/acs_pair/boundary.tcl (`BOUNDARY_RUN` names the run) |
| `scripts/mutant_compare.sh RUN` | every top output of each surviving mutant of a sign-off run against the unmutated design, cycle by cycle |
| `tb/xcheck.sh` | the four-state simulation in Icarus |
| `python3 model/make_cases.py` | regenerates tests/cases |

Build results go to `build/`, which is made on first use.
