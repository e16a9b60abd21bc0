grade-1: both levels at 9.0 ns with release 1.2's scripts
=========================================================

The first run of the 111 MHz grade changes only the clock: the constraints
of the grade (9.000 ns, 0.270 ns setup uncertainty, the partition's output
budgets of 5.0 and 6.0 ns) and release 1.2's flow settings and scripts
otherwise, in the flow variant ``g111``. The partition was built from
synthesis in the working build by the make stages of the grade
(``flow/g111.mk``) at commit 9bb80db, through placement and, because it
takes only 12 minutes, on to the routed layout. Sign-off's extraction and
timing of that layout were run with ``signoff run signoff/acs_pair_111.toml
--only parasitics,corners,slack,electrical,constrained``. The top was built
from the patched sources through global route in a variant of its own
(``g111_early``), with release 1.2's partition views, because no grade
partition was routed yet. Excerpts are in ``runs/grade-1/``.

Partition paths at placement
----------------------------

At placement, with ideal clocks and 5% OCV at the slow corner, the worst
slack is +0.161 ns against +0.897 ns for release 1.2 at 10 ns, so timing
repair at 9 ns recovered 0.26 ns beyond the nanosecond of period. The 20
worst endpoints (``pair_place_paths.txt``) fall into two groups:

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Slack (ns)
     - What the path shows
   * - channel select fan-out, then the multiplier
     - 14 (``beam_*``)
     - +0.161 to +0.574
     - ``read_channel`` drives 0.103 pF (0.70 ns), then an inverter, a
       small buffer and the select mux; the mux output drives 0.116 pF
       through an sg13g2_buf_1 (0.74 ns). The multiplier itself is 30 to
       40 gates deep (about 4.7 ns). On the worst bit the last xnor drives
       a 0.078 pF wire to a buffer beside the register (1.3 ns for both).
   * - memory output timing
     - 6 (``read_word*``)
     - +0.578 to +0.585
     - 7.81 ns from ``B_CLK`` to ``B_DOUT`` with the late derate, no logic

No path of the 20 is limited by clock skew at this stage (the clocks are
ideal), and none passes through a port.

Partition after routing
-----------------------

::

  [INFO RSZ-0094] Found 16 endpoints with setup violations.      (global route)
  final |  0 |  5 |  5 | 0 | 4 | +0.0% | 0.036 | ... | u_lane.beam_ii\[21\]$_DFF_PN0_/D
  figures: period_ns=9 setup_slack_ns=0.30983 hold_slack_ns=0.069778 timed_endpoints=7951

The flow's estimate at global route read +0.036 ns after repair, and
sign-off's extraction of the routed layout gives +0.310 ns setup and
+0.070 ns hold, so the partition already closes at 9 ns. The worst path is
now the memory read path (``pair_memory_path.txt``): ``B_CLK`` of
``u_slot_mem1`` arrives at 1.824 ns with the late derate and the read
register's clock at 1.485 ns with the early derate. Compared at their late
arrivals, the read registers of ``u_slot_mem1`` were clocked up to 0.182 ns
ahead of ``B_CLK``, which the specification (111 MHz grade) does not allow. The worst
multiplier path reads +0.47 ns (``beam_ii[21]``).

Top at global route
-------------------

With release 1.2's partition views the top's placement read -0.292 ns on
``u_pair3/scan_out[1]`` to ``scan_out[10]``, the placement estimate of the
5 mm scan return, whose TopMetal2 crossing the estimate does not know. After
the tree, timing repair at global route found 76 endpoints below zero
(worst -0.762 ns, the combiner's stage 4 to ``err_out``) and ended at
+0.019 ns, against no violation at the same stage at 10 ns. The global
route had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (10 ns)
     - grade-1 (9 ns)
   * - ``acs_pair``, worst slack at placement
     - +0.897 ns
     - +0.161 ns
   * - ``acs_pair``, sign-off setup / hold
     - +0.565 / +0.081 ns
     - +0.310 / +0.070 ns
   * - ``acs_pair``, memory read path at sign-off
     - +1.266 ns (flat)
     - +0.310 ns
   * - ``acs_pair``, cells / standard-cell area after routing
     - 19,300 / 257,338 um2
     - 19,414 / 259,225 um2
   * - ``elias_acs``, setup after repair at global route
     - no violation
     - +0.019 ns (76 endpoints repaired)
   * - ``elias_acs`` with the grade-1 partition, sign-off setup / hold
     - +1.295 / +0.046 ns
     - +0.706 / +0.056 ns
   * - ``elias_acs`` with the grade-1 partition, slew at the chain inputs
     - within the views' limit
     - 0.543 ns against 0.475 ns

Top with the grade-1 partition
------------------------------

Once the grade-1 partition was routed, its views were written by the
grade's views stage and the top was built with them through its hold repair
(``make route-111``, variants ``g111`` and ``g111_eco``), still with release
1.2's scripts. Sign-off's extraction and timing of the repaired top
(``--only parasitics,corners,slack,electrical``) give:

::

  figures: period_ns=9 setup_slack_ns=0.70631 hold_slack_ns=0.055936
  fail slew/func/slow_1p08V_125C: 3 pins over; worst u_pair1/err_in_valid 0.5427 ns (at most 0.475), ...

Setup and hold close. The worst setup path is ``m_axis_tready`` to the
message queue's output registers (+0.701 ns), as the review found. The hold
repair buffered 9 drivers near their capacitance limit, which cleared the
message memory's read data pins (84 fF against 64 fF before it). Electrical
fails on the slew at ``err_in_valid`` of ``u_pair1`` to ``u_pair3``
(``top_slew.txt``), 0.543 ns against the 0.475 ns that the partition's view
allows. The net between the partitions is 3.8 fF, but the driving
partition's ``err_out_valid`` pin carries 72.7 fF of its own wiring (54.1 fF
in release 1.2, which then read 0.42 ns). The station's output register sits
at the partition's west edge, and the port buffer (sg13g2_buf_1) stands in
the middle of the core, so it drives about 460 um of wire to the east pin.
The partition's own constraints set a 10 fF load on the port and no
transition limit, so its repair saw no fault.

Fix
---

Two fixes go into grade-2, both in the partition. The memory read path is
the one that the paths single out, because no logic repair reaches it, so
delay stages go in front of the read registers after the tree
(``flow/acs_pair_111/clock_memories.tcl``). The chain outputs get a
transition limit of 0.400 ns in the grade's constraints, below the 0.475 ns
that the next partition's view allows, so the partition's repair drives
them harder. The select fan-out and the multiplier already close with
+0.47 ns and are left to timing repair. Not run on grade-1: the benches,
DRC, LVS, the flat and own checks, and the other sign-off checks.
