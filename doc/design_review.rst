Elias-ACS design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case. A second reading of the plan against the
requirements added four more cases (R2-1 to R2-4). Later readings of the
routed design added R3-1 to R3-8, and a reading of release 1.0's hand-off
as a chip integrator would use it added R4-1 to R4-4. Work on the release
1.2 ECO found R5-1 to R5-4. The timing plan of the 111 MHz grade was
reviewed before its first run by a reviewer who had no part in it, who timed
release 1.2's layouts at 9 ns (R6-1 to R6-8). The kit's antenna deck, run
on release 1.2's GDS with a driver or diode counted only from the metal that
joins it, found R7-1. The plan and the
Elias-ACS specification were corrected for every finding. The last column
names the test or run that covers it. Testbench runs are ``+test=NAME`` of
``elias_acs_tb``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one multiplier a sweep takes about 1,070 cycles, so S = 8 and
       K = 255 on both channels need 4.38 M cycles per slot against 2.67 M,
       and capture overwrites a half that is still being swept.
     - serious
     - K is bounded at 127 with one multiplier and 255 with two, and
       dispatch clamps larger fields. The sequencer abandons a job when its
       half starts to be rewritten and counts the sources. The 540-cycle
       sweep limit applies to two multipliers.
     - ``largest`` (both builds, outside the signed-off runs because of
       its length), ``clamp``, ``abandon``
   * - DR-2
     - A reset of one FIFO side alone leaves the other pointer standing, so
       after release about 11 consumed beats are replayed with their old
       configuration and slot flags.
     - serious
     - Either reset empties both sides through a flush handshake between the
       domains, and ``s_axis_tready`` stays low until it completes. Each
       reset's minimum length is given.
     - ``reset_cap``, ``reset_core``, ``reset_both``
   * - DR-3
     - Two 685 x 385 um SRAMs in an 875 x 1135 um core leave a band of
       318,700 um2, which 240,000 um2 of cells fill to 75% before the clock
       tree and repair.
     - serious
     - Halos count as blocked area, the core grows to 900 x 1170 um with
       107 um strips west and east of the SRAMs, and the die to about
       1235 x 4940 um.
     - first placement of ``acs_pair`` with the floorplan check
   * - DR-4
     - A cap reset between the two beats of a slot's first instant drops the
       start flag and capture counts past 512. After a core reset mid-slot
       the sequencer sweeps unwritten words and X reaches the weights.
     - moderate
     - Capture and covariance ignore instants until a start flag, a half is
       complete only with exactly 512 instants from a flag, short and long
       slots are discarded and counted, and only complete halves are swept.
     - ``framing``, ``reset_core``, four-state simulation ``tb/xcheck.sh``
   * - DR-5
     - The 13-cycle loop gives D = 16 with two multipliers and 8 with one, so
       a model with one D fails one build.
     - moderate
     - D is a constant of the model for each value of ``LANE_MULTS``, and
       with one multiplier the update lands on an update cycle.
     - every exact comparison in both builds; the loop latency script
   * - DR-6
     - An instant's read-modify-write holds the covariance port for 74
       cycles while a column read asks for it.
     - moderate
     - The read-modify-write has priority and the column read waits, at most
       148 cycles.
     - ``column_wait``
   * - DR-7
     - Three words of an eight-word message are out when ``core_rst_n`` is
       asserted, and the next message's TLAST closes an 11-word frame.
     - moderate
     - Every message starts with a header word that holds its length and is
       marked by ``m_axis_tuser`` (R2-2).
     - ``reset_core``
   * - DR-8
     - Sign-off's utilisation_pct counts the macros and reads about 78%
       against the 52% of the requirement.
     - moderate
     - 52% is the project's own figure, measured by its floorplan check.
       utilisation_pct is reported, not held to 52%.
     - floorplan check in CI, seen to fail once
   * - R2-1
     - Either reset asynchronously cleared registers of the other, running
       domain, inside its setup window, and ``core_rst_n`` lowered
       ``s_axis_tready`` at any point of the ``cap_clk`` period.
     - serious
     - No reset reaches the other domain's registers. The write side lowers
       ``s_axis_tready`` in ``cap_clk`` first, and the read side is cleared
       only after it sees the flush request through a synchronizer. The
       write pointer has no reset and is cleared only after the same
       request has been seen on two ``cap_clk`` edges, also when it rises
       just after the previous flush, so its jump to 0 reaches the read side
       while it is already flushing, whatever the skew between the two
       crossings.
     - ``reset_cap``, ``reset_core``, ``reset_both``, and
       ``tb/ingress_flush.sh`` with the request's first stage one
       ``core_clk`` edge late, including a reset asserted in the cycle after
       a flush ends
   * - R2-2
     - A message cut by a core reset joins the next one, and with some
       lengths the joined frame passes the receiver's length check.
     - moderate
     - ``m_axis_tuser`` marks the header word, under the same output budget,
       and a receiver discards an unfinished message at a new header.
     - ``reset_core``
   * - R2-3
     - It was not defined whether a configuration received during slot n
       applies to the sweeps of slot n or of slot n+1.
     - moderate
     - Each slot keeps the configuration in force at its start flag, and
       its job uses that copy for all sweeps.
     - ``config_mid``
   * - R2-4
     - A message dropped because the queue is full was entered in the
       duplicate table, so a later copy of it was suppressed.
     - moderate
     - A key is entered only when its message is written. A message that
       does not fit is dropped and counted.
     - ``backpressure``
   * - R3-1
     - ``core_clk`` insertion ran from 3.145 to 4.595 ns over all registers,
       and the near partition was delayed by buffers to match the far ones,
       about 18.7 mm of clock wire to the four partition pins.
     - moderate
     - A scripted trunk with one buffer per channel feeds the partitions,
       the tree builder clocks only the top's root gates, and one delay
       chain balances the top against ``u_pair0``. The hop budget between
       neighbours is derived in the specification (Clock distribution).
     - flat timing insertion by instance (route-2)
   * - R3-2
     - The longest partial-sum bit of ``u_pair3`` ran 3649 um on Metal4 and
       Metal5 in the margin below the partitions, not on TopMetal2.
     - moderate
     - Every crossing net has its own TopMetal2 track at least 20 um from
       the core's edges, with fixed repeaters at that height in the
       channels, and the margins are closed to every horizontal layer.
     - partial-sum layer check in ``make check-layout``, seen to fail on
       route-1 and route-4, passes on route-6 (164 bits)
   * - R3-3
     - Flat timing showed scan paths as the worst into and out of each
       partition, so the functional buses' slack was not shown.
     - minor
     - Flat timing reports command, error, partial-sum and scan buses of
       each instance separately and fails on a bus with no timed path.
     - ``scripts/flat_timing.sh``
   * - R3-4
     - The top's scan chains were 568, 1921 and 1921 flops against 624 in
       each partition chain.
     - minor
     - Four more top ``core_clk`` chains (``scan_in[14:11]``), about 640
       flops each.
     - scan shift simulation of every chain
   * - R3-5
     - Loop latency was measured on the RTL only.
     - minor
     - The loop latency script measures the final netlists as well.
     - ``scripts/loop_latency.sh``, seen to fail with an extra stage
   * - R3-6
     - The plan gave the top about 15,000 cells; synthesis gives about
       30,700.
     - minor
     - The planned size follows the measured figure and its causes
       (specification, RTL).
     - sign-off size check
   * - R3-7
     - CI took about 26 minutes against an aim of 20.
     - minor
     - CI lanes run side by side on at most 12 processors and the
       partition is placed once.
     - clean-clone CI, 15:12
   * - R3-8
     - With ``LANE_MULTS`` = 1 nothing guarded against an error in a beam
       cycle.
     - minor
     - The lane asserts the rule (``error_in_beam_cycle``).
     - one-multiplier regression, ``beam_error`` seen to fire
   * - R4-1
     - The top's antenna check left every net into a partition unjudged,
       because the partition's abstract had no ANTENNAGATEAREA, and the
       hand-off LEF gave the chip no antenna data for its pins.
     - moderate
     - Every signal pin of the abstract gets its gate, diffusion and partial
       metal and cut areas from the routed database
       (``flow/scripts/pin_antenna.py``), and ``make handoff`` fails
       without them.
     - the top's antenna check on route-8, route-9 and release 1.1,
       passed with no note; ``scripts/check_abstract.sh``, seen to fail on
       route-7's abstract
   * - R4-2
     - The top was placed, repaired and signed off with partition views of
       nominal parasitics, while the hand-off views used each corner's
       extraction, and arcs differed by up to 0.34 ns at the slow corner.
     - moderate
     - The views stage writes each corner from sign-off's extraction of
       that corner, and the top's flow, its sign-off and the hand-off read
       the same files.
     - route-9, release 1.1
   * - R4-3
     - The partition's timing model was optimistic against flat timing by
       up to 0.358 ns in setup and 0.085 ns in hold, and nothing bounded
       it.
     - moderate
     - The arcs are taken under the transitions that the top presents,
       with the slowest as each input's limit, the input arcs carry the
       OCV derates that the model writer leaves out, and the port loads
       are left out of the model. The model check fails on more than 30 ps
       of optimism.
     - model check, seen to fail on route-7's views with ideal edges
       (0.369 ns); release 1.1, every row within 30 ps (0.023 ns at most)
       and every pin's transition within the views' range, after each
       partition clock pin got a trunk buffer of its own (route-10)
   * - R4-4
     - The pending row of the top's mutants rested on a comparison that
       was not committed and on a patience setting that no run showed.
     - minor
     - The comparison is committed and runs in ``make signoff``, a run
       with ``patience = 4`` showed the proofs' CPU limit unchanged, so the
       row is a fault of the command, and the specification gives the
       reason for each survivor.
     - ``scripts/mutant_compare.sh`` in the ``make signoff`` of route-9
       and release 1.1 (caught mutant 4 seen to differ on route-9);
       runs/route-7.rst and runs/release-1.1.rst
   * - R5-1
     - From a random start, a reset held low from time zero has no falling
       edge in simulation. The partition synchronizer of ``u_pair3`` started
       at 0 and its lane's gate closed, so the lane kept random state
       through reset and gave one invalid frame, which the rejected-frame
       count of the first status message showed.
     - minor
     - Silicon clears the flops with the asynchronous reset, so the fault
       is in the testbench. The ECO's testbench raises both resets at time
       zero and lowers them 1 ns later with ``scan_mode`` high, which passes
       the edge through every synchronizer. Release 1.1's frozen testbench
       keeps the weakness, which its outputs cannot show.
     - every bench run of the patched testbench from five start states
       (seeds 1 to 3, all zeros, all ones), runs/rejects-1.rst
   * - R5-2
     - A phase decodes 254 bits of a pass, so a 240-bit frame with its
       flags (255 bits) never fits and a 28-byte AIS payload is never
       written. A frame is discarded as too long only when its opening flag
       starts at the first decoded bit.
     - minor
     - No change. The specification (Re-detector) states both limits.
     - test case ``rejects``, which places a too-long frame at the first
       decoded bit
   * - R5-3
     - The ECO's goal of 700 rerouted nets was missed with 1146, because
       the detailed router's repair passes rerouted untouched neighbours of
       the new cells.
     - minor
     - Open in signoff/pending. ``make eco ECO_ROUTE=held`` routes the
       touched nets with the other wiring held and releases only the held
       nets in the way (124). Release 1.2 keeps the default routing.
     - runs/rejects-1.rst, runs/rejects-2.rst
   * - R5-4
     - The bound of 700 rerouted nets was set from the new cone's nets and
       left out the 137 nets of the removed cone, which the count includes.
       New, changed and removed nets alone come to about 750.
     - minor
     - No change to the bound, which was written before the run. The row
       in signoff/pending gives the cause.
     - runs/rejects-2.rst
   * - R6-1
     - The slot memory's read path is not named in the grade's plan. At
       9 ns it has +0.296 ns on release 1.2's layout, because the access
       time is 7.83 ns and the read registers are clocked 0.42 ns ahead of
       ``B_CLK``, and no logic repair can change it.
     - moderate
     - The specification (111 MHz grade) names the path and requires the
       grade's tree to clock the read registers no earlier than the memory.
       Every grade run record gives its slack.
     - runs/grade-1.rst to runs/grade-3.rst: +0.310 ns in grade-1, +0.45 ns
       once the read registers were delayed (grade-2 and grade-3)
   * - R6-2
     - The plan names no flat timing, loop latency or idle power run for the
       grade, and the flat timing script read the 10 ns constraints, under
       which release 1.2's layouts pass at +0.565 ns instead of failing at
       -0.405 ns.
     - moderate
     - The three runs are part of the grade's sign-off script, the own
       checks take the grade's constraints, and flat timing fails when the
       period it timed differs from the level's locked limits.
     - ``make signoff-111`` (runs/grade-3.rst), and the flat timing script
       seen to fail on release 1.2's runs with the grade's constraints
   * - R6-3
     - The top's margin at 9 ns is +0.295 ns and not +0.325 ns, because the
       worst path is the maximum-delay bound of ``core_rst_n`` into
       ``u_pair3``, which does not gain the lower uncertainty, and the bound
       counts from the mean clock arrival, not from the pin.
     - minor
     - Figures and text corrected in the specification (111 MHz grade).
     - the top's sign-off slack of the grade
   * - R6-4
     - ``m_axis_tready`` was said to keep 3.73 ns inside the block, but its
       registers were clocked 0.37 ns early, which leaves 3.36 ns. With
       +0.422 ns at 9 ns it is the top region's tightest clocked path.
     - minor
     - Figure corrected. The path is listed in the grade's records.
     - the top's sign-off slack of the grade
   * - R6-5
     - The failing partition paths start at the lane's channel select
       ``read_channel``, whose fan-out takes 2.43 ns, and not at the memory
       read register that the plan named.
     - minor
     - The specification names the select and its fan-out as the expected
       repair.
     - runs/grade-1.rst and later grade records
   * - R6-6
     - The budget text said that the partition keeps its 10 ns inside share
       on every port, but the chain inputs keep their 4.0 ns outside budget,
       so their inside share falls from 5.70 to 4.73 ns.
     - minor
     - Text corrected in the specification and the grade's constraints.
     - the partition's sign-off port budgets of the grade
   * - R6-7
     - The trunk hop bound still used the 7.0 ns partial-sum budget and
       release 1.2's fast views, and ignored that the partial sums' valid
       bit is taken at a clock gate clocked 0.8 ns early.
     - minor
     - The bound is restated for 6.0 ns (s up to about 1.1 ns), the gate is
       named, and the hold bound is read from the grade's own views.
     - flat timing of the grade, by bus
   * - R6-8
     - The budget table said the scan ports are timed only in ``shift``,
       but the 4.0 ns scan budgets apply in ``func`` too, where release
       1.2's layouts have +1.458 ns at 9 ns.
     - minor
     - Row corrected.
     - flat timing of the grade, scan buses
   * - R7-1
     - In release 1.2's partition, three slot-memory inputs and one register
       input break the antenna ratio of 200 at Metal4 (200.6 to 222.7), in
       all four instances, while sign-off's check passes. The memories'
       own wiring is not in their abstracts, and the drivers are joined
       only through Metal5.
     - moderate
     - A diode beside every input pin of an SRAM or partition and beside
       every gate that one drives, placed again after the timing repair of
       global routing, which had put a hold buffer between an input port
       and its diode (202.0 at Metal3 on the top with the first fix).
     - ``make check-antennas`` on both levels, seen to fail on release
       1.2's GDS; runs antenna-1 and antenna-2
