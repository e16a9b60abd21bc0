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

The flow of both levels places an antenna diode beside every input pin of
an SRAM or partition, beside every gate that one drives and beside every
gate on an input port's net, again after the timing repair of global
routing where one is missing (runs/antenna-1.rst, runs/antenna-2.rst).
`make check-antennas` runs the kit's antenna deck on the GDS of each level,
with the memories' own wiring and a driver or diode counted only from the
metal that joins it. On release 1.2's partition it found a slot-memory
input at 222.7 against the limit of 200, in every instance, which
sign-off's check does not see because it reads the memories through their
abstracts. Both levels and both ECOs below are built again with the
diodes: the partition's highest ratio is now 200.5, and the top's own nets
have none at the limit. The partition's views were then written again for the
wider range of transitions that the new top presents at its pins
(runs/antenna-3.rst).

The delivered top is release 1.2 with the ingress flush mend, a second ECO
(`elias_acs_flush`, runs/flush-1.rst and runs/flush-2.rst). Release 1.2's
write pointer was cleared in the same event that raised the flush request
of a reset, so with the request's crossing one `core_clk` edge slower than
the pointer's, dispatch could pop a stale FIFO word after a reset. The
pointer now has no reset and is cleared only once the same request has been
seen on two `cap_clk` edges, also when the request rises in the cycle after
the previous flush ends. The ECO copies the cones of 10 registers into
release 1.2's routed top (53 cells added, 28 removed, none moved or
resized, 117 nets rerouted with the other wiring held, in run antenna-2). `tb/ingress_flush.sh`
shows stale pops on release 1.2's ingress and on the mend's first version
(eco/flush.patch at commit 59ab28f, run flush-1), and none on this one. It
was built and run through sign-off in a working build, and it has not been
released from a fresh clone.

Release 1.2 (commit 9f0e4e3, runs/release-1.2.rst) adds a count of rejected
frames to the status message header (bits 13:8), made as an ECO on release
1.1's routed top. The ECO copies the cones of the 12 changed registers from
the resynthesized patched RTL into release 1.1's final database: 385 cells
added, 137 removed, none moved or resized, routed with no violation (386
added in run antenna-2, where the top has the antenna diodes).
Release 1.1 stays buildable: the release 1.2 build from a fresh clone
rebuilt release 1.1's partition and top with byte-identical DEF and
netlists, and `make eco` builds the ECO on them. At the head, make lays out
release 1.1's design with the antenna diodes, so its layouts differ from
the release's. In release 1.2 the ECO's own sign-off
(signoff/elias_acs_rejects.toml) passed 30 checks, among them equivalence,
the bench on RTL and netlist, timing, electrical, frozen, routing, DRC, LVS,
IR, record and its planted faults. It was open on its mutant bar (the same
fault of the command as release 1.1) and on its nets-rerouted goal (1146
against 700). It was not run again on the top with the antenna diodes,
whose delivered form is the flush ECO on it.

The 111 MHz grade (below) gave SIGNOFF PASS for its partition and
SIGNOFF OPEN for its top on the same mutant row, in run grade-3.

The design is **not signed off**. The partition `acs_pair` gives SIGNOFF
PASS and passes its release bars. The delivered top `elias_acs_flush`
gives SIGNOFF OPEN on the mutant bar alone, whose row is in
signoff/pending as a fault of the `signoff` command: its proofs stop at a
CPU limit that its patience setting does not raise. Every other check of
the top passes, the ECO's goals and both planted faults included. The
project's output comparison stands in for the mutant bar. On the delivered
top, flat timing closes across both levels, and idle power, loop latency,
scan shift, the four-state check, the flush race, the layout checks, the
GDS antenna check and the model check pass.

## Targets and results

The figures are from run antenna-3 (runs/antenna-3.rst): `make signoff` at
commit 223c8bf, whose layouts are those of run antenna-2 (runs/antenna-2.rst).
Run antenna-2 took the stages of commit 591a58d up to the partition's clock
tree and built everything after them with the antenna diodes: the
partition, release 1.1's top, and both ECOs on that top with their own
scripts and patches. Run antenna-3 wrote the partition's views again with a
wider transition range and placed the top again with them, which gave the
same placement byte for byte. The top's figures are the flush ECO's. The
picture is the flush ECO's routed top. Excerpts are in runs/antenna-3/.

| Target | Required | Result | Source |
|---|---|---|---|
| `acs_pair` sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks | runs/antenna-3/acs_pair_signoff.txt, runs/antenna-3/acs_pair_release.txt |
| `elias_acs_flush` sign-off (the delivered top) | SIGNOFF PASS | OPEN on `mutants` alone (tool, in signoff/pending), 31 checks pass, goals and both planted faults included | runs/antenna-3/elias_acs_flush_signoff.txt |
| setup, slow corner, OCV 5%, both modes | 0 or better | `acs_pair` +0.597 ns; top +1.059 ns | signoff |
| hold, every corner, both modes | 0 or better | `acs_pair` +0.064 ns; top +0.050 ns | signoff |
| flat timing across both levels | closes | closes in both modes at both corners on the delivered top: setup +0.597 ns (slow), hold +0.050 ns (fast), every bus positive | `scripts/flat_timing.sh`, runs/antenna-3/flat_timing.txt |
| partition timing model | no more than 30 ps optimistic, pin transitions within the views' range | every row within 30 ps (0.027 ns at most), pin transitions within the views' range | `scripts/model_check.sh`, runs/antenna-3/model_check.txt |
| loop latency | at most 16, equal for all four | 13 cycles in all four instances, on the RTL and on the final netlists | `scripts/loop_latency.sh`, runs/antenna-3/loop_latency.txt |
| sweep | at most 540 cycles | 528 | bench figure `sweep_cycles` |
| idle standard-cell power | at most 15% of full load | `acs_pair` 6.5%; top 6.7% (1.147 of 17.179 mW), final layouts | `scripts/idle_power.sh`, runs/antenna-3/idle_power.txt |
| static IR drop | 1.5% a level | `acs_pair` 0.085%; top 0.081% | signoff |
| DRC, LVS, routing, antennas | clean | clean at both levels; the top judges the partitions' pins by their antenna values | signoff |
| antennas on the GDS, with the memories' own wiring | no ratio above 1.1 times the limit | passes at both levels; two partition nets stand at 200.3 (Metal2) and 200.5 (Metal4) against 200, in every instance; the top's own nets have none at the limit | `make check-antennas`, runs/antenna-3/antennas.txt |
| die area | the specification's outline | `acs_pair` 1,099,113 um2; `elias_acs` 6,087,660 um2, both within the goals | signoff goals |
| partition aspect | about 1.3 | 1.302 (900 x 1171.8 um core) | floorplan check |
| partition utilization | 52% | 56.0% routed (cells over the core left free by the memories and halos) | layout check |
| top aspect | about 4 | 4.009 (4940.16 x 1232.28 um) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| cells, `acs_pair` | about 15,000 | 17,524 after synthesis, 19,993 placed, 811 of them antenna diodes (119 in release 1.2) | signoff |
| cells, `elias_acs` own | about 15,000 | 30,921 after synthesis, 34,128 placed, 1,332 of them antenna diodes (277 in release 1.2; release 1.1's top 30,696 and 32,858; the specification, RTL, gives the causes) | signoff |
| scan chains | every chain shifts | 2 partition and 15 top chains pass on the delivered top; longest 643 flops | `scripts/scan_shift.sh`, runs/antenna-3/scan_top.txt |
| partial sums on TopMetal2 | over the partitions | all 164 crossing bits | `make check-layout`, runs/antenna-3/layout.txt |
| flush ECO | cells added, removed, moved, resized and nets rerouted within the goals (64, 45, 0, 0, 170) | 53, 28, 0, 0, 117 | runs/antenna-2.rst |
| ECO (release 1.2) | cells added, removed, moved, resized within the goals; nets rerouted at most 700 | 385, 137, 0, 0; nets rerouted 1146 (release 1.2) | runs/release-1.2.rst, runs/rejects-2.rst |
| flush race | no stale beat between a reset's assertion and the flush | 516 cases pass (single resets, and resets in the cycle after a flush ends), with the request's crossing one `core_clk` edge late or not; the mend's first version fails 10, release 1.2's ingress 324 | `tb/ingress_flush.sh`, runs/antenna-3/ingress_flush.txt, runs/flush-2.rst |
| separation | colliding messages decoded | 331 of 400 beamformed, 3 on any single antenna | runs/model_separation.rst |

## The 111 MHz grade

A second speed grade runs `core_clk` at 9.0 ns (111 MHz) with the
delivered top's sources, so its function, loop latency and sweep are those
of the 100 MHz design. Its figures below are of run grade-3, which was
built from release 1.2's sources before the flush mend and before the
antenna diodes at the blocks' pins. The grade's top is now synthesized from
the mended copy and laid out with those diodes, and it has not been built
or signed off so.

Both levels are implemented again from synthesis in the flow variant
`g111` (`make signoff-111`, `make handoff-111`), with the same outlines,
pins, memories and grid. Against release 1.2's scripts the grade's
partition adds delay stages in front of the slot memories' read registers
after the tree and sg13g2_buf_8 port buffers on the chain outputs
(runs/grade-1.rst to runs/grade-3.rst). Its sign-off configurations are
signoff/acs_pair_111.toml and signoff/elias_acs_111.toml with their locked
limits. The grade has not yet been built from a fresh clone as a release:
the figures below come from run grade-3 in the working build (flow of commit
f685282, sign-off and own checks at a7586d1), runs/grade-3.rst. Since
commit 9a240ec the grade's partition views are written with a boundary file
of the grade's own, so `make signoff-111` at the head rebuilds the top with
new views; that rebuild has not been signed off.

| Target | Required | Release 1.2 (10 ns, runs/release-1.2.rst) | 111 MHz grade (9 ns, grade-3) |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS, and `--release` PASS | `acs_pair` PASS, `--release` PASS | `acs_pair_111` PASS (29 checks), `--release` PASS (30 checks) |
| top sign-off | SIGNOFF PASS, or OPEN only on a 'tool:' mutants row backed by the output comparison | ECO OPEN on mutants (tool) and nets_rerouted | `elias_acs_111` OPEN on mutants alone (tool), 30 checks pass; the same 6 survivors and 2 control survivors as release 1.2, all 480 output comparisons equal |
| setup, slow corner, OCV 5%, both modes | 0 or better | `acs_pair` +0.565 ns, top +1.295 ns | `acs_pair` +0.384 ns, top +0.608 ns |
| hold, every corner, both modes | 0 or better | `acs_pair` +0.081 ns, top +0.046 ns | `acs_pair` +0.066 ns, top +0.051 ns |
| flat timing across both levels | closes in both modes at both corners, every bus positive | setup +0.565, hold +0.046 ns | closes in both modes at both corners: setup +0.384 ns (slow), hold +0.051 ns (fast), every bus positive (partial sum of `u_pair0` +4.927 ns least) |
| partition timing model | within 30 ps of flat timing | 0.023 ns at most | every row within 30 ps (0.030 ns at most); the check **fails** on the transition range at the chain inputs (open, `model_check_111`) |
| loop latency | 13 (at most 16), equal in all four | 13 | 13 in all four, RTL and final netlists |
| idle standard-cell power | at most 15% of full load | 6.5% / 6.7% | `acs_pair` 6.5%, top 6.3% |
| static IR drop | at most 1.5% a level | 0.086% / 0.077% | 0.096% / 0.090% |
| scan shift, four-state, layout checks | pass | pass | pass (four-state on the final netlists) |
| DRC, LVS, routing, antennas, electrical | clean at both levels | clean | clean |

Closed for the grade: its constraints with the partition's budgets
re-derived for 9.0 ns (specification, 111 MHz grade), the review of its
timing plan (doc/design_review.rst, R6-1 to R6-8), both levels to GDS, both
sign-offs, the hand-off views (`make handoff-111`) and every own check but
one; `make signoff-111` gave 11 of 12 steps passing
(runs/grade-3/make_signoff_111.txt). Open: the model check's transition
range at the chain inputs (`model_check_111` in signoff/pending: the
grade's faster output buffers give faster edges than the views were made
with, while every model row is within 30 ps), the top's mutant bar
(`elias_acs_111:mutants`, the same fault of the command as release 1.2),
and release 1.3, the grade's build from a fresh clone with its `--release`
runs, which has not been made.

CI checks the grade's configurations (`lock`, `design`) and places the
grade's partition for `signoff run --early`. It leaves out the grade's
bench, mutants and coverage, which are the same RTL and bench as the
delivered top's and run there at 10 ns, and the grade's layout, which takes over an
hour; `make signoff-111` runs them.

## What is closed and what is open

Closed: specification, interface, integration notes, bus plan and review
table (doc/); the bit-exact reference model and stimulus generator; the RTL
of both levels at full size, with a root clock gate for every top unit; the
top's bench and the partition's own port-level bench, which is its main
bench; the flow of both levels to GDS with a scripted core_clk trunk that
gives every partition clock pin a buffer of its own, and a TopMetal2 track
with fixed repeaters for every net that crosses a partition; partition
views written from sign-off's extraction of each corner under the
transitions that the top presents, with antenna values in the abstract,
read alike by the top's flow, its sign-off and the hand-off; routing, DRC,
LVS, antennas and electrical checks of both levels; the partition's
sign-off and release bars; the project's own scripts for scan shift, loop
latency (RTL and netlists), idle power, flat timing with bus slack by bus,
the model check, the mutant output comparison, the floorplan, layout and
partial-sum layer checks; the antenna diodes at every hardened block's
pins and the GDS antenna check of both levels (`make check-antennas`, seen
to fail on release 1.2's partition); hand-off views (`make handoff`, which fails on an
abstract without antenna values); the release 1.2 ECO stage, its patch,
test case `rejects`, sign-off configuration and release build from a fresh
clone, with the output comparison of its mutant survivors; the flush ECO
(its patch eco/flush.patch, stage, sign-off configuration with goals and
two planted faults, and the unit bench `tb/ingress_flush.sh` of the race,
seen to fail on release 1.2's ingress and on the mend's first version); CI (18 steps in 8:33 on a clean clone of 60de446 with an empty HOME; 8:52 on 223c8bf).

RTL: frozen at df56179 and changed at 64d1a10 for the idle power report and
review findings R3-1, R3-4 and R3-8 (runs/route-2.rst). The delivered top
adds eco/rejects.patch and eco/flush.patch to it.

Open, listed in signoff/pending:

- `elias_acs_flush:mutants` (a fault of the command) on the delivered top:
  25 of 30 caught against a bar of 26. Run again in runs flush-1, flush-2,
  antenna-2 and antenna-3, signoff 1.6d proved survivor 3 of release 1.2's draw
  equivalent, and the proofs of the other five still stop at its CPU limit.
  `scripts/mutant_compare.sh` finds every top output of the five survivors
  and two surviving control mutants equal to the unmutated design's in all
  420 runs (runs/antenna-3/mutant_compare.txt).
- `elias_acs:mutants` (a fault of the command): 24 of 30 caught against a
  bar of 26. The proof of each survivor stops at 20 s of CPU, and
  `patience = 4` left that limit unchanged, with signoff 1.6d as before
  (runs/route-7.rst, runs/release-1.1.rst). In its place
  `scripts/mutant_compare.sh` shows every top output of each survivor
  equal to the unmutated design's in every cycle of the bench's runs from
  five start states. That is a simulation, not a proof; the specification
  (Verification) gives the reason in the RTL for each.

- `elias_acs_rejects:mutants` (the same fault of the command, same draw
  and survivors as release 1.1's top).
- `elias_acs_rejects:goals:nets_rerouted`: 1146 nets rerouted against the
  bound of 700. The ECO touched 582 nets, and the detailed router's repair
  rerouted 399 untouched neighbours. The bound itself left out the 137
  nets of the removed cone, which the count includes, so about 750 is the
  least that this patch can give (review R5-4). `make eco ECO_ROUTE=held`
  routes the touched nets with every other net's wiring held, and releases
  only the held nets in the way. It left one violation, whose repair with
  every net free gave 1180 (runs/rejects-2.rst), and release 1.2 uses the
  default routing.

- `elias_acs_111:mutants` (the same fault of the command, same draw and
  survivors, on the 111 MHz grade's top); the output comparison finds all
  480 runs equal.
- `model_check_111`: the grade's model check fails on the transition range
  at the chain inputs, which the grade's sg13g2_buf_8 output buffers make
  faster than the views were characterized with. Every model row is within
  30 ps. The grade now has its own boundary file, with which views written
  on grade-3's partition pass the check against grade-3's top; the top
  rebuilt with those views has not been signed off (runs/grade-3.rst).

Open and not in signoff/pending: the release bars of release 1.2's ECO
configuration (`--release`) fail on its two open rows, since nothing may be
open there. The delivered top has not been released from a fresh clone,
and `signoff run --release` was not run on `elias_acs_flush`; it would fail
on its mutant row. The 111 MHz grade has not been built with the flush
mend or the antenna diodes.

Other known limits:

- The model is pessimistic by up to 0.514 ns on the chain paths into
  `u_pair1` to `u_pair3`, whose inputs are characterized at the slowest
  transition that any instance sees.
- The antenna gate and diffusion areas of the partition's pins carry no
  layer, so a diode or driver that a pin reaches through Metal4 or Metal5
  is counted at Metal3 too (18 inputs and 55 outputs in release 1.2's
  partition).
- DRC density was not checked by signoff (its note); no fill for metal
  density is inserted beyond the flow's own. The kit's extra DRC rules are
  left out of the top's sign-off, as at a release of its size; route-8 ran
  three of the six decks with no marker.
- Sign-off's antenna check reads the SRAMs through their abstracts, so it
  does not see their own wiring; `make check-antennas` stands in on the
  GDS. There, two partition nets of standard cells alone stand at 200.3
  (Metal2) and 200.5 (Metal4) against the limit of 200, in every instance,
  within the check's allowance of 1.1 times the limit. check_antennas
  passes them, so the flow's repair leaves them.
- The mutant runs start from all ones, not from random states.
- Release 1.1's testbench drives its resets low from time zero, so from a
  random start a partition whose clock gate starts closed keeps random
  state through reset (runs/rejects-1.rst). Its outputs do not show it; the
  ECO's patched testbench gives the resets a falling edge.
- The flush race bench models the skew between the two crossings as a
  whole `core_clk` edge, with one reset at a time and the FIFO empty or
  holding one beat at the assertion. A synchronizer that catches mixed
  pointer bits at the jump to 0 is not simulated; the mend makes it
  harmless, because the read side is already flushing then.
- A 240-bit frame (a 28-byte payload) does not fit in one beam pass with its
  flags, so AIS messages hold 27 bytes at most in practice.

## Releases

A clone of the repository carries no tags, so each release is named by its
commit; the tag is only a convenience. The delivered top, release 1.2 with
the flush ECO and the antenna diodes, is not yet a release (run antenna-3
in a working build).

Release 1.2 is commit 9f0e4e3 (tag `v1.2`), with its record in
runs/release-1.2.rst. A fresh clone of that commit with an empty build
folder ran `make signoff` in one go (142.6 minutes), then `signoff run
--release` on the partition and on the ECO's configuration and `make
handoff`. `acs_pair` gave SIGNOFF PASS and passed `--release`. The ECO gave
SIGNOFF OPEN and fails `--release` on its mutant and nets-rerouted rows.
The hand-off's top views are the ECO's.

Release 1.1 is commit 79728d9 (tag `v1.1`), with its record in
runs/release-1.1.rst. A fresh clone of that commit with an empty build
folder ran `make signoff` in one go, then `signoff run --release` at both
levels and `make handoff`. `acs_pair` gave SIGNOFF PASS and passed
`--release`; `elias_acs` gave SIGNOFF OPEN and failed `--release` on the
mutant bar alone. Against release 1.0 the top now uses one set of
per-corner partition views in its flow, sign-off and hand-off, judges the
antennas of every partition pin, has a timing model within 30 ps of flat
timing, and gives each partition clock pin its own trunk buffer.

Release 1.0 is commit f81932c (tag `v1.0`), with its record in
runs/release-1.0.rst.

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

The files of release 1.2 were built from a fresh clone of its commit (runs/release-1.2.rst); the top's are its ECO's. At the head, `make handoff` writes the flush ECO's top views with the antenna diodes, which runs antenna-2 and antenna-3 built in a working build.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts, Yosys
with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model checks, signoff's lock, design, bench, coverage and mutants at both levels, the delivered top's bench and the flush race, both multiplier builds with the largest configuration, the partition through detailed placement with its floorplan check, and signoff's early checks of both levels |
| `make route` | both levels to GDS, with the partition's views and the top's hold repair (release 1.1) |
| `make eco` | the release 1.2 ECO on release 1.1's top (eco/rejects.patch applied to build/eco/rejects; with `ECO_ROUTE=held` its touched nets are routed with every other net's wiring held, runs/rejects-2.rst), then the flush ECO on it (eco/flush.patch on build/eco/flush, always routed held); both run flow/scripts/eco_function.tcl |
| `make signoff` | `make route` and `make eco`, then signoff of the partition and of the delivered top, the project's own checks on that top, the GDS antenna check of both levels, the hand-off and the model check (scripts/signoff.sh; `SIGNOFF_RECORD=1` records the figures); outside CI |
| `make handoff` | GDS, LEF, Liberty and SPEF by corner, netlists and SDC by mode of both levels, in build/handoff; the top's from the flush ECO |
| `tb/ingress_flush.sh FILE` | the flush race on an ingress source, with single resets and with resets in the cycle after a flush ends, the request's crossing one `core_clk` edge late and not |
| `make signoff-111` | the 111 MHz grade: both levels from synthesis at 9.0 ns (`make route-111`), sign-off of `acs_pair_111` and `elias_acs_111`, the own checks on the grade and its hand-off (scripts/signoff_111.sh; `SIGNOFF_RECORD=1` records a configuration's first figures); outside CI |
| `make handoff-111` | the grade's views in build/handoff-111, under the release's file names |
| `make check-layout-111`, `make bus-report-111` | the layout checks and the bus report on the grade's final layouts |
| `make check-antennas` | the kit's antenna deck on both levels' GDS, with a driver or diode protecting a gate only from the metal that joins it (scripts/antenna_strict.sh, about 4 minutes for the partition and 11 for the top on 4 threads); part of `make signoff` |
| `make bus-report` | the routed length, layers, repeaters and registers of every bus between the top and its partitions, in build/bus_lengths.txt |
| `make place check-floorplan` | both levels through placement, and the floorplan check |
| `tb/regress.sh 2` or `tb/regress.sh 1` | the bench runs of both levels in one build, with the gate-rule checks bound in (`long` adds the largest configuration) |
| `scripts/model_check.sh` | the partition's timing model against flat timing, by port group and instance, and the transitions at its pins against the views' range |
| `scripts/boundary_slews.sh` | measures the transitions that the top presents at the partitions' pins and widens flow/acs_pair/boundary.tcl (`BOUNDARY_RUN` names the run) |
| `scripts/mutant_compare.sh RUN` | every top output of each surviving mutant of a sign-off run against the unmutated design, cycle by cycle |
| `tb/xcheck.sh` | the four-state simulation in Icarus |
| `python3 model/make_cases.py` | regenerates tests/cases |

Build results go to `build/`, which is made on first use.
