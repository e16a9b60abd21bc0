# Elias-ACS

Elias-ACS is a multi-antenna AIS collision separator for an orbit receiver,
built in IHP SG13G2 at 100 MHz. Eight antennas deliver 8-bit I/Q samples of
both AIS channels. Each slot is stored, a constant-modulus beamformer is swept
over it once per source, and every beam is demodulated, HDLC-decoded,
CRC-checked and de-duplicated into messages on a 32-bit AXI4-Stream. The top
`elias_acs` holds the shared logic and two SRAMs. The partition `acs_pair`,
one per antenna pair with two slot memories, is placed four times in a row
east of it.

![elias_acs placed](doc/images/elias_acs_place.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the sign-off run are the next work.

## Targets and results

| Target | Required | Result | Run, commit |
|---|---|---|---|
| clock, `core_clk` | 100 MHz | placed WNS 0 at both levels (ideal clocks) | place-2 at df56179 |
| placed worst slack, slow corner | within 5% of the period | `acs_pair` +0.479 ns (place-1), `elias_acs` +0.082 ns (place-2) | place-1, place-2 at df56179 |
| sweep | at most 540 cycles | 528 (`FIGURE sweep_cycles`) | bench `sweep_k` |
| loop latency | at most 16, equal for all four | 13 by the specified schedule; not yet measured on the layout | |
| cells, `acs_pair` | about 15,000 | 17,552 after synthesis (`LANE_MULTS` = 2) | place-1 |
| cells, `elias_acs` own | about 15,000 | 30,477 after synthesis, including about 6,000 synthesis buffers | place-2 at df56179 |
| partition utilization | 52% | 52.6% at placement | place-1, place-2 at df56179 |
| partition aspect | about 1.3 | 1.302 (900 x 1171.8 um) | place-1 |
| channels | at most 40 um | 39.84 um | place-1 |
| setup and hold, OCV, both modes | signed off | not run | |
| static IR drop | 1.5% per level | not run | |
| idle standard-cell power | at most 15% of full load | not run; the bench gives both windows | |
| separation | colliding messages decoded | 331 of 400 beamformed, 3 on any single antenna | model, runs/model_separation.rst |

place-1 ran on the working tree just before commit ed87de3 and place-2 on
commit df56179; the partition was not rerun in place-2 because its RTL had
not changed (runs/place.rst). The bench figures are from the commit that carries this
README.

## What is closed and what is open

Closed: specification, interface, integration notes and review table
(doc/); bit-exact reference model and AIS stimulus generator (model/); the
RTL of both levels at full size; the self-checking testbench with twelve
runs that pass in both multiplier builds (coverage passes at both levels);
the four-state simulation;
constraints by mode; the flow through placement of both levels; the
floorplan check; CI.

Open, each listed in signoff/pending where the sign-off tool judges it:

- Mutants: the bench catches 26 of 30 and 13 of 20 control mutants of the
  partition (control bar 14) and 25 of 30 (bar 26) and 18 of 20 of the top.
  The partition's control survivors (valids never reset, the lane gate held
  open, the reset synchronizer) change nothing at the top's ports, so a
  bench at the partition's own ports is the next step.
- The top's cell count is above its estimate (runs/place.rst).
- Clock trees, routing, GDS, the sign-off run, flat timing, loop latency,
  IR drop, idle power and the bus plan.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts, Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, signoff's lock, design, bench, coverage and mutants at both levels, both multiplier builds with the largest configuration, the partition through detailed placement with its floorplan check, and signoff's early checks of both levels |
| `make place check-floorplan` | both levels through placement, and the floorplan check |
| `tb/regress.sh 2` or `tb/regress.sh 1` | the twelve bench runs in one build (`long` adds the largest configuration) |
| `tb/xcheck.sh` | the four-state simulation in Icarus |
| `python3 model/make_cases.py` | regenerates tests/cases |

Build results go to `build/`, which is made on first use.
