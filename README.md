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

The design is **not signed off**. Both levels are routed to GDS, and the
release run rebuilt both from a clean checkout. The partition `acs_pair`
gives SIGNOFF PASS and passes the release bars. The top `elias_acs` gives
SIGNOFF OPEN: every check passes except the mutant bar (24 of 30 caught
against 26), which three attempts have missed, so the top fails its release
bars on that item alone. Routing, DRC and LVS of the top are clean, flat
timing closes across both levels, and idle power, loop latency, scan shift
and the layout checks pass.

## Targets and results

Figures are from run route-6 (runs/route-6.rst): the top of commit eb7eb59
with the partition of route-2 (runs/route-2.rst), both with the RTL of
commit 64d1a10. The release run (runs/release-1.0.rst) rebuilt them from a
clean checkout with identical netlists and layouts. Sign-off excerpts are
in runs/route-2/, runs/route-6/ and runs/release-1.0/.

| Target | Required | Result | Source |
|---|---|---|---|
| `acs_pair` sign-off | SIGNOFF PASS | PASS, 30 checks; `--release` passes | runs/release-1.0/acs_pair_signoff.txt |
| `elias_acs` sign-off | SIGNOFF PASS | OPEN: mutants open, 30 checks pass; `--release` fails on mutants | runs/release-1.0/elias_acs_signoff.txt |
| setup, slow corner, OCV 5%, both modes | 0 or better | `acs_pair` +0.565 ns; `elias_acs` +1.526 ns | signoff |
| hold, every corner, both modes | 0 or better | `acs_pair` +0.081 ns; `elias_acs` +0.054 ns | signoff |
| flat timing across both levels | closes | closes in both modes at both corners: setup +0.565 ns (slow), hold +0.054 ns (fast), every bus positive | `scripts/flat_timing.sh`, runs/route-6/buses.txt |
| loop latency | at most 16, equal for all four | 13 cycles in all four instances, on the RTL and on the final netlists | `scripts/loop_latency.sh` |
| sweep | at most 540 cycles | 528 | bench figure `sweep_cycles` |
| idle standard-cell power | at most 15% of full load | `acs_pair` 6.5%; `elias_acs` 6.5% (1.13 of 17.22 mW), final layouts | `scripts/idle_power.sh` |
| static IR drop | 1.5% a level | `acs_pair` 0.086%; `elias_acs` 0.058% | signoff |
| DRC, LVS, routing | clean | clean at both levels | signoff |
| die area | the specification's outline | `acs_pair` 1,099,113 um2; `elias_acs` 6,087,660 um2, both within the goals | signoff goals |
| partition aspect | about 1.3 | 1.302 (900 x 1171.8 um core) | floorplan check |
| partition utilization | 52% | 55.2% routed (cells over the core left free by the memories and halos) | layout check |
| top aspect | about 4 | 4.009 (4940.16 x 1232.28 um) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| cells, `acs_pair` | about 15,000 | 17,524 after synthesis, 19,300 placed | signoff |
| cells, `elias_acs` own | about 15,000 | 30,696 after synthesis, 32,921 placed (specification, RTL, gives the causes) | signoff |
| scan chains | every chain shifts | 2 partition and 15 top chains pass; longest 641 flops | `scripts/scan_shift.sh` |
| partial sums on TopMetal2 | over the partitions | all 164 crossing bits | `make check-layout`, runs/route-6/check_layout.txt |
| separation | colliding messages decoded | 331 of 400 beamformed, 3 on any single antenna | runs/model_separation.rst |

## What is closed and what is open

Closed: specification, interface, integration notes, bus plan and review
table (doc/); the bit-exact reference model and stimulus generator; the RTL
of both levels at full size, with a root clock gate for every top unit; the
top's bench and the partition's own port-level bench, which is its main
bench; the flow of both levels to GDS with a scripted core_clk trunk and a
TopMetal2 track with fixed repeaters for every net that crosses a
partition; routing, DRC and LVS of both levels; the partition's sign-off
and release bars; the project's own scripts for scan shift, loop latency
(RTL and netlists), idle power, flat timing with bus slack by bus, the
model check, the floorplan, layout and partial-sum layer checks; hand-off
views (`make handoff`); CI (11 steps in 9:57 on a clean clone of ab447b3 with an empty HOME;
7:30 for 5850a80 on an idle machine).

RTL: frozen at df56179 and changed at 64d1a10 for the idle power report and
review findings R3-1, R3-4 and R3-8 (runs/route-2.rst).

Open, each listed in signoff/pending:

- Mutants of the top: 24 of 30 (bar 26), missed after three attempts. The
  six survivors leave every top output unchanged in every cycle of all
  twelve runs, and the tool's proof stops at its CPU limit on each, so no
  test reaches them; the top fails the release bar on this item.

Other known limits:

- The partition's views used by the flow are written with the flow's
  nominal parasitics at every corner; the hand-off views use sign-off's
  per-corner extraction.
- DRC density was not checked by signoff (its note); no fill for metal
  density is inserted beyond the flow's own.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from the release run on
commit f81932c (runs/release-1.0.rst): a clean checkout of eb7eb59 built
both levels with `make route views`, and `make signoff`, `signoff run
--release` at both levels, `make handoff` and the model check then ran on
that build at f81932c, which changes no input of a build stage. The
netlists and layouts equal those of route-6.

- `acs_pair`: SIGNOFF PASS, and `--release` passes.
- `elias_acs`: SIGNOFF OPEN, and `--release` fails on the mutant bar alone.
  The design is therefore not signed off.
- signoff/pending holds one item, `elias_acs:mutants`: 24 of 30 caught
  against a bar of 26, missed after three attempts, because the six
  survivors change no top output in any cycle of the bench's runs and the
  tool's proof stops at its CPU limit on each.
- The project's scripts all pass on the release build: layout and
  partial-sum layer checks, flat timing, scan shift of both levels, loop
  latency (13 cycles, RTL and netlists), idle power, the four-state check
  and the model check. `make signoff` exits with a failure because the top
  is not SIGNOFF PASS.
- Not run: DRC density (signoff leaves it out, and no fill for density is
  inserted), and the kit's extra DRC rules, which signoff skips at a
  release of this size.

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

Built by the release run from a clean checkout: route-2's partition and route-6's top (runs/release-1.0.rst).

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
| `make signoff` | `make route`, then signoff at both levels and the project's own checks (scripts/signoff.sh); hours, outside CI |
| `make handoff` | GDS, LEF, Liberty and SPEF by corner, netlists and SDC by mode of both levels, in build/handoff |
| `make place check-floorplan` | both levels through placement, and the floorplan check |
| `tb/regress.sh 2` or `tb/regress.sh 1` | the bench runs of both levels in one build, with the gate-rule checks bound in (`long` adds the largest configuration) |
| `scripts/model_check.sh` | the partition's timing model against flat timing, by port group and instance |
| `tb/xcheck.sh` | the four-state simulation in Icarus |
| `python3 model/make_cases.py` | regenerates tests/cases |

Build results go to `build/`, which is made on first use.
