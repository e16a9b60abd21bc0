rejects-1: the rejected-frame count as an ECO on release 1.1's top
==================================================================

The status header of release 1.2 counts the frames that the re-detector
rejected (Elias-ACS interface, Messages). The change was made on the routed
top of release 1.1 (commit 79728d9, variant ``eco``, after its hold repair)
by ``flow/scripts/eco_function.tcl``, run by ``make eco`` in the working
build. The partition was not touched. Excerpts are in ``runs/rejects-1/``.

Patch and cone
--------------

The patch adds a ``reject`` output to each HDLC receiver and the 6-bit
register ``rejected`` to the message writer, which feeds bits 13:8 of the
status header (``push_data[13:8]``). Synthesis of the patched copy with the
top's settings gives 30,803 cells against 30,696 for release 1.1, and it
kept the merged register ``bit_phase``/``sample_phase`` under the other
name, which the ECO takes as an alias. The data cones of the 12 changed
registers hold 343 gates once synthesis buffers are skipped, and read 191
nets of existing registers.

::

  [INFO FLW-0964] 12 changed registers, a cone of 343 cells and 191 boundary nets.
  [INFO FLW-0972] 0 delay cells for hold at the changed registers.
  [INFO FLW-0973] ECO: 385 cells added, 137 removed, 0 moved, 0 resized, 582 nets routed again.
  [INFO DRT-0199]   Number of violations = 1498.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The 385 added cells are the 343 gates, the 6 registers and 36 buffers that
repair added on new loads of existing nets (8 slew and 18 fanout
violations, with every start cell held). The 137 removed cells are the old
cone of ``push_data[13:8]`` (136 gates and one repeater), which drove
nothing once the new cone was connected. The new registers are scan flops
on two leaves of the engine clock and joined the end of top chain 14, which
grows from 637 to 643. The stage takes 10 minutes at 8 threads, most of it
in detailed routing.

Sign-off
--------

``signoff run signoff/elias_acs_rejects.toml`` (build/signoff/elias_acs_rejects)
gave SIGNOFF FAIL with 28 checks passed. Equivalence with the resynthesized
netlist, the RTL comparison, the bench on RTL and on the netlist from random
starts, timing in both modes at all corners, electrical, routing, antenna,
DRC, LVS, IR and the two planted faults all pass.

::

  FAIL  design       13 of 14 items passed
          fail bench/runs: 13 runs (at most 12)
  FAIL  frozen       5 of 7 items passed
          fail placement: 137 changes: _32311_ (removed), _32312_ (removed), ...
          fail listed: 1 frozen.except names that match no change: FILLER_*
  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  FAIL  goals        7 of 8 items passed
          fail nets_rerouted: 1146 (at most 700)

The five failures and what followed:

* design: the bench had a thirteenth run for the new case, and the command
  takes 12 at most. The testbench now runs a list of tests in one run, and
  ``rejects`` runs after ``dup_queue`` in the same run.
* frozen: the removed cells were not yet listed, and the fill that was
  placed again took the same names and places, so ``FILLER_*`` matched
  nothing. The list now names the 137 cells, taken from the ECO's report.
* mutants: the draw and the six survivors are those of release 1.1's top,
  whose proofs stop at the command's CPU limit. The row stays in
  signoff/pending as a fault of the command.
* goals: 1146 nets were rerouted against the bound of 700 stated before
  the run. The ECO rerouted 582 nets, and the detailed router's repair passes
  ripped up about 560 untouched neighbours around the new cells. Holding
  the other wires needs routing from the DEF with them made special, which
  was not tried. The row stands in signoff/pending.
* A run of the design, frozen and goals checks alone on the same database
  after both fixes (``runs/rejects-1/check_after_fixes.txt``) passes design
  (12 runs) and frozen (137 listed removals, 6 new clock sinks), and shows
  the goal row open. Its other goals errored because that run measured no
  other figure.
* record: runs/signoff.csv had no row for the new configuration. The rows
  are written by a whole run with ``--record``, which was not made in this
  session.

Own checks
----------

Run on the ECO's top with the patched copy's RTL, testbench and cases
(``runs/rejects-1/own_checks.txt``): flat timing PASS in both modes and
corners, every bus positive; idle power PASS; loop latency 13 in all four
instances on RTL and netlists; scan shift PASS through all 15 top chains;
four-state check PASS; model check PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO (rejects-1)
   * - Setup, slow (ns)
     - +1.294
     - +1.295
   * - Hold, fast (ns)
     - +0.046
     - +0.046
   * - Flat setup / hold (ns)
     - +0.565 / +0.046
     - +0.565 / +0.046
   * - Idle power, top
     - 6.7% (1.152 of 17.089 mW)
     - 6.7% (1.153 of 17.125 mW)
   * - Static IR drop
     - 0.077%
     - 0.077%
   * - Placed cells
     - 32,858
     - 33,106
   * - Cell area (um2)
     - 597,450
     - 599,743
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Failed or not checked
---------------------

* The mutant comparison on the ECO's survivors failed to run to a verdict:
  the unmutated design failed its bench in every run from random start 3.
  The cause is in the testbench: a reset that starts at a random 0 has no
  falling edge, so the lane of ``u_pair3``, whose clock gate started closed,
  kept random state through reset and produced a false partial sum and one
  invalid frame, which the new field counts. Silicon clears those flip-flops
  with the asynchronous reset. The patch's testbench now raises both resets
  at time zero and lowers them 1 ns later with ``scan_mode`` high, and every
  bench run then passes at RTL from seeds 1 to 3, all zeros and all ones.
  The mutant comparison was not run again. The frozen testbench of release
  1.1 keeps the weakness, which its outputs could not show (review R5-1).
* The layout checks (``make check-layout``) and the hand-off were not run
  on the ECO in this session.
* No release build from a fresh clone was made.
