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
partition `acs_pair` gives SIGNOFF PASS. The top gives SIGNOFF OPEN: 30
checks pass and the mutant bar is missed (25 of 30 against 26). Its idle
power is 32.7% against 15%.

## Targets and results

Figures are from run route-1 (runs/route-1.rst), on layouts built by the
flow of the commit that carries this README (the partition and the top's
placement, tree and routing by that of 2160f49, which they share); the RTL
is unchanged since df56179.

| Target | Required | Result | Source |
|---|---|---|---|
| `acs_pair` sign-off | SIGNOFF PASS | PASS, 28 checks | runs/route-1/acs_pair_signoff.txt |
| `elias_acs` sign-off | SIGNOFF PASS | OPEN: 30 checks pass, mutants open | runs/route-1/elias_acs_signoff.txt |
| setup, slow corner, OCV 5%, both modes | 0 or better | `acs_pair` +0.524 ns; `elias_acs` +0.516 ns | signoff |
| hold, every corner, both modes | 0 or better | `acs_pair` +0.029 ns; `elias_acs` +0.028 ns (fast corner) | signoff |
| flat timing across both levels | closes | closes in both modes at both corners: setup +0.516 ns (slow), hold +0.028 ns (fast) | `scripts/flat_timing.sh` |
| loop latency | at most 16, equal for all four | 13 cycles in all four instances, both multiplier builds | `scripts/loop_latency.sh` |
| sweep | at most 540 cycles | 528 | bench figure `sweep_cycles` |
| idle standard-cell power | at most 15% of full load | `acs_pair` 8.2%; `elias_acs` 32.7% (before the hold repair) | `scripts/idle_power.sh` |
| static IR drop | 1.5% a level | `acs_pair` 0.053%; `elias_acs` 0.135% | signoff |
| DRC, LVS | clean | clean at both levels | signoff |
| partition aspect | about 1.3 | 1.302 (900 x 1171.8 um core) | floorplan check |
| partition utilization | 52% | 52.4% at placement, 57.0% routed (cells over the core left free by the memories and halos) | floorplan check |
| top aspect | about 4 | 4.009 (4940.16 x 1232.28 um) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| cells, `acs_pair` | about 15,000 | 17,550 after synthesis, 19,353 placed | signoff |
| cells, `elias_acs` own | about 15,000 | 30,471 after synthesis (24,785 without buffers and ties), 33,173 placed | signoff |
| scan chains | every chain shifts | 2 partition and 11 top chains pass | `scripts/scan_shift.sh` |
| separation | colliding messages decoded | 331 of 400 beamformed, 3 on any single antenna | runs/model_separation.rst |

## What is closed and what is open

Closed: specification, interface, integration notes, bus plan and review
table (doc/); the bit-exact reference model and stimulus generator; the RTL
of both levels at full size; the top's bench (twelve runs, both multiplier
builds) and the partition's own bench; the flow of both levels to GDS with
the partition's routed views; the partition's sign-off; the project's own
scripts for scan shift, loop latency, idle power, flat timing, the bus report
and the floorplan and layout checks; CI.

RTL freeze: the RTL is frozen at commit df56179 (the RTL files have not
changed since). A later RTL change needs a reason from a report, a review
finding or a failing test, given in its commit and its run record.

Open, each listed in signoff/pending:

- Idle power of the top: 32.7% against 15%. Of the 8.0 mW idle, 5.5 mW is
  the ungated part of the top's clock tree, 2.7 mW of it the buffers that
  balance the top's registers against the partitions' 2 ns insertion delay.
  Without them it would read about 25%. Meeting the limit needs a root clock
  gate for the covariance, dispatch and job units, and a balance that does
  not toggle in idle.
- Mutants of the top: 25 of 30 (bar 26), the only check of the top's
  sign-off that is open. At a release only the top's bench
  counts, and it catches 13 of 20 control mutants of the partition (bar 14);
  the partition's own bench, an extra bench, catches 20 of 20.
- The top's cell count is about twice its estimate (runs/place.rst).
- DRC density was not checked by signoff (its note); no fill for metal
  density is inserted beyond the flow's own.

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
| `make handoff` | GDS, netlists, parasitics, the partition's abstract and timing views, and the constraints by mode, in build/handoff |
| `make place check-floorplan` | both levels through placement, and the floorplan check |
| `tb/regress.sh 2` or `tb/regress.sh 1` | the twelve bench runs in one build (`long` adds the largest configuration) |
| `tb/xcheck.sh` | the four-state simulation in Icarus |
| `python3 model/make_cases.py` | regenerates tests/cases |

Build results go to `build/`, which is made on first use.
