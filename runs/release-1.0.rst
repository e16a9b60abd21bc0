Release 1.0 run
===============

The release run built both levels from a clean checkout and judged them
with the final flow. A clone of eb7eb59 with an empty build folder ran
``make route views`` (51 minutes, 4 threads for placement, 8 for the clock
tree, routing and repair). The checkout was then moved to f81932c, which
changes only ``signoff/pending`` and ``runs/signoff.csv`` (the route-6
figures) and no input of any build stage, so ``make signoff`` found every
stage up to date and ran the sign-off of both levels and the project's
scripts (``scripts/signoff.sh``). ``signoff run --release`` of both levels,
``make handoff`` and ``scripts/model_check.sh`` followed on the same build.

The partition netlist and DEF, the top's routed database, and the top's
repaired netlist and DEF are byte for byte those of route-6, built in the
working build folder from the same commits. The GDS files differ only in
their creation time (KLayout's ``strmcmp`` finds no difference).

Verdicts
--------

::

   SIGNOFF PASS acs_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN elias_acs (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

With ``--release``::

   SIGNOFF PASS acs_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL elias_acs (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release bars fail on the mutant bar alone, which a release
cannot leave open: 24 of 30 caught against 26, the three-attempt miss kept
in signoff/pending. The excerpts are in runs/release-1.0/.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acs_pair``
     - ``elias_acs``
   * - stage reached
     - GDS
     - GDS after the repair stage
   * - WNS, TNS (slow, sign-off)
     - +0.565 ns, 0
     - +1.526 ns, 0
   * - hold (fast, sign-off)
     - +0.081 ns
     - +0.054 ns
   * - global route overflow
     - 0
     - 0
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
   * - cell area, die area
     - 257,340 um2, 1,099,113 um2
     - 599,222 um2, 6,087,660 um2
   * - IR drop
     - 0.086%
     - 0.058%

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - layout and partial-sum layer check
     - PASS, all 164 crossing bits on TopMetal2
   * - flat timing
     - PASS, both modes at both corners, setup +0.565 ns (slow), hold
       +0.054 ns (fast), every bus positive
   * - scan shift
     - PASS, both levels
   * - loop latency
     - PASS, 13 cycles in all four instances, RTL and netlists
   * - idle power
     - PASS, 6.5% at both levels (top 1.127 of 17.220 mW, ``u_pair3``
       1.194 of 18.336 mW)
   * - four-state check
     - PASS
   * - hand-off views (``make handoff``)
     - all 22 views built in 3 minutes
   * - model check
     - PASS, largest difference 0.358 ns (``u_pair0`` command inputs, setup)

``make signoff`` took 70 minutes on the finished build and exits with a
failure, because ``scripts/signoff.sh`` counts only SIGNOFF PASS and the top
gives SIGNOFF OPEN: 8 of its 9 steps pass (runs/release-1.0/make_signoff.txt).

Decided
-------

Release 1.0 goes out from this build with the top not signed off. Every
check of both levels passes except the top's mutant bar.
