Release 1.2 run
===============

Release 1.2 is commit 9f0e4e3: release 1.1's design with the rejected-frame
count of the status header made as an ECO on its routed top
(runs/rejects-1.rst). A fresh clone of that commit with an empty build
folder ran ``make signoff`` in one go. Placement ran with 4 threads, the
clock tree, routing, the ECO and repair with 8, and sign-off with 8 (4 for
the partition's release run). Excerpts are in ``runs/release-1.2/``.

What the run built
------------------

``make signoff`` rebuilt both levels of release 1.1 to GDS, the partition's
views, the ECO on release 1.1's top, the sign-off of the partition, of
release 1.1's top and of the ECO, and the project's scripts, in 142.6
minutes (``runs/release-1.2/make_signoff.txt``). The final DEF and netlist
of the partition and of release 1.1's top (variant ``eco``) are byte for
byte those of the release 1.1 clone, so release 1.1 still rebuilds exactly.

The ECO stage gave the same lines as rejects-1
(``runs/release-1.2/eco_stage.txt``)::

  [INFO FLW-0964] 12 changed registers, a cone of 343 cells and 191 boundary nets.
  [INFO FLW-0972] 0 delay cells for hold at the changed registers.
  [INFO FLW-0973] ECO: 385 cells added, 137 removed, 0 moved, 0 resized, 582 nets routed again.
  [INFO DRT-0199]   Number of violations = 1498.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0001] Found 0 pin violations.

``make signoff`` exits with a failure, because its sign-off steps accept
only SIGNOFF PASS and both tops give SIGNOFF OPEN. Every other step passes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
     - Release bars
   * - ``acs_pair``
     - SIGNOFF PASS, 29 checks
     - none
     - PASS (``acs_pair_release.txt``)
   * - ``elias_acs`` (release 1.1's top)
     - SIGNOFF OPEN, 29 checks pass
     - mutants (tool)
     - not run again, see runs/release-1.1.rst
   * - ``elias_acs_rejects`` (the ECO)
     - SIGNOFF OPEN, 30 checks pass
     - mutants (tool), goals (nets_rerouted)
     - FAIL on the same two rows, 30 checks pass (``elias_acs_rejects_release.txt``)

The clone has no copy of the locked limits beside it, so ``lock`` is not
applicable there. The working build's record run of the same ECO database
(commit 251a296, full run with ``--record``) passed ``lock`` and wrote the
rows of runs/signoff.csv, and the release run's ``record`` check passes
all 20 figures against them.

The ECO's sign-off (``elias_acs_rejects_signoff.txt``)::

  OPEN  mutants      1 of 2 items passed, 3018 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  OPEN  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 1146 (at most 700)
  PASS  faults       2 of 2 items passed, 54 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN elias_acs_rejects (not signed off): 30 passed; open: mutants, goals; not applicable: lock, rebuilt

The six mutant survivors are those of release 1.1's top, and the output
comparison on the ECO's mutant run (``mutant_compare_rejects.txt``) finds
every top output equal to the unmutated design's in all 480 runs of the six
survivors and the two surviving control mutants. The nets-rerouted goal is
discussed in runs/rejects-2.rst.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - ECO (this run)
   * - Setup, slow, worst of both modes (ns)
     - +1.293
     - +1.295
   * - Hold, fast, worst of both modes (ns)
     - +0.046
     - +0.046
   * - Flat timing, setup / hold (ns)
     - not run
     - +0.565 / +0.046, every bus positive
   * - Idle power, top
     - not run
     - 6.7% (1.153 of 17.125 mW)
   * - Static IR drop
     - 0.077%
     - 0.077%
   * - Placed cells
     - 32,858
     - 33,106
   * - Cell area (um2)
     - 597,446
     - 599,743
   * - Wire length (um)
     - 1,801,700
     - 1,822,890

Own checks on the ECO's top, with the patched copy's RTL, testbench and
cases: flat timing in both modes at both corners (``flat_timing.txt``),
idle power of both levels (``idle_power.txt``), loop latency 13 in all four
instances on RTL and netlists (``loop_latency.txt``), scan shift through
both partition chains and all 15 top chains, the longest 643 flops
(``scan_top.txt``), the four-state check (``reset_x.txt``), the model check
(``model_check.txt``, most optimistic row 0.023 ns against 0.030) and the
layout and partial-sum layer checks (``layout.txt``, 164 bits). All pass.
``make handoff`` wrote the 22 views from the ECO's database.

Not run or not checked
----------------------

* The release bars of release 1.1's top were not run again. They fail on
  its mutant row alone (runs/release-1.1.rst).
* The kit's stricter antenna deck, which judges diodes that only a higher
  metal joins, was not run on either GDS. Sign-off's antenna check passes.
* DRC density and the kit's extra rules are not run by signoff at this
  size, and the design has no density fill.
