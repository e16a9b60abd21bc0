grade-3: chain output buffers, and the grade's top
==================================================

grade-3 is the partition of grade-2 with every chain output's port buffer
swapped for sg13g2_buf_8 before the tree (``flow/acs_pair_111/port_buffers.tcl``),
built by the grade's make stages in the working build (commit f685282). The
top was then built from synthesis with the grade-3 partition's views, with
release 1.2's top scripts unchanged. Excerpts are in ``runs/grade-3/``.

Partition
---------

::

  [INFO FLW-0961] 81 chain output buffers swapped for sg13g2_buf_8.
  figures: period_ns=9 setup_slack_ns=0.38388 hold_slack_ns=0.065787 timed_endpoints=7951

Every one of the 81 chain outputs was driven by an sg13g2_buf_1. With
sg13g2_buf_8 sign-off's electrical check passes at every corner in both
modes, and the chain outputs meet the 0.400 ns limit. The first full
sign-off of grade-3 failed ``grid`` and ``ir``, because the 18 delay stages
ahead of the read registers had no supply connection: they were marked
dont-touch before any later ``global_connect`` ran, and a dont-touch cell is
skipped. ``clock_memories.tcl`` now connects each stage's supplies before it
marks it, and the rerun from the tree gave the same timing to the
picosecond with ``grid`` and ``ir`` passing.

The worst setup path is the channel select into the multiplier at +0.38 ns
and the memory read path follows at +0.45 ns (``pair_endpoints.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-1
     - grade-2
     - grade-3
   * - setup / hold at sign-off
     - +0.310 / +0.070 ns
     - +0.326 / +0.066 ns
     - +0.384 / +0.066 ns
   * - memory read path
     - +0.310 ns
     - +0.45 ns
     - +0.45 ns
   * - chain outputs over 0.400 ns (slow)
     - not checked
     - 25, worst 1.009 ns
     - none
   * - electrical, grid, IR
     - electrical passes (no output limit yet)
     - electrical fails
     - pass
   * - cells / standard-cell area after routing
     - 19,414 / 259,225 um2
     - 19,456 / 259,751 um2
     - 19,430 / 260,764 um2

Release 1.2 unchanged
---------------------

The grade's hand-off needs ``flow/scripts/write_views.tcl`` to resolve a
grade's mode constraints (``VIEW_CONSTRAINTS``), and that script is an input
of release 1.2's views stage. The stage was run again in the working build
with the changed script (``make views``). Its four files are byte-identical
to those that release 1.2's script had written:

::

  2e165afdb553ec76140a4990dbb182b89c712866e3a6109562e5e2394caa25eb  build/flow/views/acs_pair.lef
  5f01f968d21948643d5fe338df5b84c7f279c99413d5f17aecf843010dc0d68a  build/flow/views/acs_pair_fast.lib
  8ff2a4e4f8ad9653b7d9c0d9b085f244805f3c2163e7dc44f8ee4ebc75331ad1  build/flow/views/acs_pair_slow.lib
  d303d776065112f1dc51b9a08f64de42aad8a8583800f09e16e0f32a2a6ad884  build/flow/views/acs_pair_typ.lib

No other input of release 1.2's stages changed. The signoff configurations
of release 1.2's tops now take their 10 ns modes and partition views from
``signoff/elias_acs.100.toml`` instead of the shared file, with the same
entries.

Flat timing's period check
--------------------------

Flat timing now fails when the core clock it times differs from the
period that the level's locked limits give for the mode, or from the
period at which the sign-off runs that it reads were made. Run with the
grade's constraints on release 1.2's sign-off runs, it fails as it must
(``flat_period_check_bad.txt``):

::

  slow  func  core_clk 9.000 ns, as signoff/elias_acs_111.limits.toml gives
  FLAT TIMING FAIL slow func: build/signoff/elias_acs_rejects was signed off at 10.000 ns
  FLAT TIMING FAIL slow func: build/signoff/acs_pair was signed off at 10.000 ns

With the release's own constraints on the same runs it passes.

Top
---

The top was built from synthesis of the patched sources with the grade-3
views, through its hold repair, by release 1.2's top scripts at 9 ns
(``make route-111``). Its views stage ran again after the partition's rerun
and gave the same views, so the top was not rebuilt. Sign-off of both levels
and the project's checks then ran in one go (``SIGNOFF_RECORD=1 make
signoff-111``, which also wrote the rows of ``runs/signoff.csv``), followed
by ``signoff run signoff/acs_pair_111.toml --release``.

::

  SIGNOFF PASS acs_pair_111: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acs_pair_111: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
  OPEN  mutants      1 of 2 items passed, 2119 s
  SIGNOFF OPEN elias_acs_111 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

The top's setup is +0.608 ns and its hold +0.051 ns. The worst setup path
is ``m_axis_tready`` into the message queue's output registers, as in
grade-1, and the chain inputs now meet the views' transition limit. The
mutant bar is open with the same draw and the same survivors as release
1.2 (3, 6, 9, 13, 18 and 24, and the control mutants 98 and 109), whose
proofs stop at the command's CPU limit; signoff/pending holds the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (10 ns)
     - grade-3 (9 ns)
   * - ``acs_pair`` setup / hold
     - +0.565 / +0.081 ns
     - +0.384 / +0.066 ns
   * - ``elias_acs`` setup / hold
     - +1.295 / +0.046 ns
     - +0.608 / +0.051 ns
   * - static IR drop, ``acs_pair`` / ``elias_acs``
     - 0.086% / 0.077%
     - 0.096% / 0.090%
   * - idle power, ``acs_pair`` / ``elias_acs``
     - 6.5% / 6.7%
     - 6.5% / 6.3% (1.357 of 20.972 mW, 1.187 of 18.913 mW)
   * - loop latency
     - 13 in all four instances
     - 13 in all four instances, RTL and final netlists
   * - placed cells, ``acs_pair`` / ``elias_acs``
     - 19,300 / 33,106
     - 19,430 / 33,000

Own checks and hand-off
-----------------------

``make signoff-111`` ran its twelve steps in 70 minutes, and 11 passed
(``make_signoff_111.txt``):

* Flat timing across both levels closes in both modes at both corners:
  setup +0.384 ns at the slow corner and hold +0.051 ns at the fast corner,
  every bus positive (``flat_timing.txt``). The partitions' mean clock
  arrivals are 2.291, 2.486, 2.676 and 2.695 ns, so the trunk hops are 0.195,
  0.190 and 0.019 ns.
* Loop latency is 13 cycles in all four instances, on the RTL and on the
  final netlists, at 9 ns (``loop_latency.txt``).
* Idle power is 6.5% of full load in each partition and 6.3% at the top
  (``idle_power.txt``).
* Scan shift passes on both levels, the four-state check on the final
  netlists, the layout checks and the partial-sum layers (164 bits).
* The mutant comparison gives all 480 runs of the 8 survivors equal to the
  unmutated design.
* ``make handoff-111`` wrote its 22 views, and its constraints carry the
  grade's period.

The model check fails (``model_check.txt``). Its rows are all within the
30 ps tolerance, the most optimistic being the partial-sum hold of
``u_pair1`` at the slow corner (0.030 ns), and the model is pessimistic by
up to 0.407 ns on the chain inputs. What fails is the transition range: the
top now presents edges at the chain inputs faster than the views were
characterized with (0.059 ns against 0.065 ns at ``cmd_in``, 0.036 ns
against 0.070 ns at ``err_in``, slow corner), because the grade's output
buffers are sg13g2_buf_8, while the views still use release 1.2's measured
transitions (``flow/acs_pair/boundary.tcl``).

The fix is a boundary file of the grade's own,
``flow/acs_pair_111/boundary.tcl``, written by ``scripts/boundary_slews.sh``
(``BOUNDARY_FILE``) from release 1.2's ranges widened by grade-3's measured
transitions. The fastest slow-corner edges it allows are now 0.050 ns at
``cmd_in`` and 0.030 ns at ``err_in``. The grade's views stage reads it.
The views written with it, on grade-3's partition, were checked against
grade-3's top and hand-off in a scratch folder: the model check then passes,
with the same rows (``model_check_grade_boundary.txt``). The views differ
from those that grade-3's top was built with, so the grade's top is rebuilt
by the next ``make route-111``. That rebuild and its sign-off have not been
run, and ``model_check_111`` stays in signoff/pending until they have.

Not run on grade-3: the top's ``--release`` run (it fails on the mutant row,
as release 1.2's does), the kit's stricter antenna deck, and any build of
the grade from a fresh clone.
