Flush ECO run (flush-1)
=======================

Run flush-1 mends the ingress flush handshake on release 1.2's routed top as
a second ECO. The build folder started empty, and ``make eco`` rebuilt
release 1.1's partition and top, release 1.2's ECO and the flush ECO from
commits 277481b and ba0147c, with 4 threads for placement and 8 for the
clock tree, routing, the ECOs and sign-off. Excerpts are in
``runs/flush-1/``.

Cause
-----

A capture reset cleared the write pointer asynchronously in the same event
that raised the flush request, and a core reset, seen through the write
side's synchronizer, cleared it on the same ``cap_clk`` edge that raised
the request. The pointer and the request reach ``core_clk`` through
separate synchronizers, bounded only by their maximum delay. When the
request's first stage took the change one ``core_clk`` edge after the
pointer's, the read side saw the pointer's jump to 0 (not a Gray step)
while ``flush`` was still 0, and dispatch popped a stale word of the FIFO.
Zero-delay simulation always gives the same-edge order, so the bench's
reset runs passed.

``tb/ingress_flush.sh`` simulates the ingress with the request's first
stage one edge late, for a capture reset and for a core reset alone, at
five pointer positions and 15 assertion phases each, with the FIFO empty.
On release 1.2's ingress the 150 late cases fail on the stale pop (the 30
with the pointer at 13 pop beat 5, a configuration beat), and the 150
same-edge cases pass (``ingress_flush.txt``)::

  FAIL cap reset, request late, pointer 13, asserted 0.30 ns before core_clk and 0.20 ns after cap_clk at 2465.000 ns: stale beat popped 3 core_clk edges after the assertion, before flush was seen: data 0x000100051715609e tuser 3'b001 tlast 0
  BENCH FAIL 150 failures in 2 of 4 groups, ...

Fix
---

The write pointer has no reset. It holds while the request is raised and
is cleared only once the request has also passed a two-stage ``cap_clk``
synchronizer (``u_request_held``), at least two ``cap_clk`` periods after
the request rises, while the read side sees the request within three
``core_clk`` cycles. The acknowledge still waits for the synchronized
pointer to read 0, and a beat accepted in the first cycle after the
request falls is written at address 0 and counted. All 300 cases pass, and
``s_axis_tready`` rises at most 5 ``cap_clk`` cycles after the later
release against the specification's 12. A planted fault that clears the
pointer without the request's synchronizer fails 13 late cases, in which
the assertion falls just before a ``cap_clk`` edge.

The ECO (``eco/flush.patch``, flow variant ``flush``) copies the cones of
10 registers: ``write_binary[3:0]``, ``write_gray[2:0]`` (synthesis merges
``write_gray[3]`` into ``write_binary[3]``), ``s_axis_tready``, whose input
reads the new pointer logic, and the two new registers of
``u_request_held``. Three additions to ``flow/scripts/eco_function.tcl``
were needed: the cone reaches the input port ``s_axis_tvalid``, which is
mapped to the net behind its port buffer; the seven pointer registers lose
their reset and are moved onto tie nets of registers without one; and a
chain may not end on a synchronizer's first stage. None applies to release
1.2's ECO, which the changed script rebuilt byte for byte
(``rejects_identity.txt``: the same 6_1_fill.odb and .sdc as with the
script of commit c11fe65).

Routing
-------

With every net free (commit 277481b) the ECO routed clean, but sign-off
counted 225 nets rerouted against the goal of 170 written before the run.
Of the 150 existing nets whose wiring changed, about 128 were untouched
neighbours, among them clock nets of the synthesis clock gates beside the
ingress. Routing the 70 touched nets with every other net's wiring held
(``eco_route.sh``, as ``make eco ECO_ROUTE=held`` does for release 1.2's
ECO) released 4 held nets in its first round and routed in the second, with
no violation (``eco_stage.txt``)::

  [INFO FLW-0964] 10 changed registers, a cone of 46 cells and 16 boundary nets.
  [INFO FLW-0973] ECO: 48 cells added, 28 removed, 0 moved, 0 resized, 70 nets routed again.
  round 1: 4 held nets released
  round 2: routed with 4 released nets

The flush ECO is therefore always routed held (ba0147c). The make stage gave
the same database as the trial run, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Every net free
     - Other wiring held
   * - Cells added, removed, moved, resized
     - 48, 28, 0, 0
     - 48, 28, 0, 0
   * - Nets rerouted (goal 170)
     - 225
     - 109
   * - Routing, antennas, frozen
     - pass
     - pass

Sign-off
--------

``make signoff`` with ``SIGNOFF_RECORD=1`` then ran 13 steps in 66
minutes (``make_signoff.txt``). The partition gave SIGNOFF PASS with
release 1.2's figures (setup +0.565 ns, hold +0.081 ns). The flush ECO's
sign-off (``elias_acs_flush_signoff.txt``) failed on the mutant bar alone::

  FAIL  mutants      1 of 2 items passed, 2082 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       1 of 1 items passed, 3 s
  SIGNOFF FAIL elias_acs_flush (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, record

The draw is release 1.2's. Survivor 3 was proved equivalent this time, and
the proofs of survivors 6, 9, 13, 18 and 24 stop at the command's CPU limit
as before, so the row was added to signoff/pending as a fault of the
command after the run. A run of ``lock`` and ``mutants`` alone with the row
in place gave the same draw and verdicts, open on that row
(``mutants_pending.txt``). The output comparison (``mutant_compare.txt``) finds
every top output of the five survivors and the two surviving control
mutants (98, 109) equal to the unmutated design's in all 420 runs. Equivalence,
crossings, frozen, timing, electrical, routing, antennas, DRC, LVS, IR and
the planted fault pass. The record check was not applicable because the
run wrote the figures into runs/signoff.csv, and the partition's rows
changed only in their last digit.

Every own check passed: flat timing in both modes at both corners
(``flat_timing.txt``, setup +0.565 ns at slow, hold +0.046 ns at fast,
every bus positive), idle power (``idle_power.txt``, top 6.7%, partition
6.5%), loop latency 13 in all four instances on RTL and netlists
(``loop_latency.txt``), scan shift through both partition chains and all
15 top chains with the two new registers on chain 0 (``scan_top.txt``), the
four-state check (``reset_x.txt``), the flush race, the model check
(``model_check.txt``, most optimistic row 0.023 ns), the layout and
partial-sum layer checks (``layout.txt``) and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's ECO (release-1.2)
     - Flush ECO (this run)
   * - Setup, slow, worst of both modes (ns)
     - +1.295
     - +1.296
   * - Hold, fast, worst of both modes (ns)
     - +0.046
     - +0.046
   * - Flat timing, setup / hold (ns)
     - +0.565 / +0.046
     - +0.565 / +0.046
   * - Idle power, top
     - 6.7% (1.153 of 17.125 mW)
     - 6.7% (1.155 of 17.128 mW)
   * - Static IR drop
     - 0.077%
     - 0.077%
   * - Placed cells
     - 33,106
     - 33,126
   * - Synthesized cells
     - 30,803
     - 30,788
   * - Wire length (um)
     - 1,822,890
     - 1,823,980
   * - Mutants caught
     - 24 of 30
     - 25 of 30

Not run or not checked
----------------------

* The unit bench models the skew between the two crossings as a whole
  ``core_clk`` edge. It does not model a synchronizer that catches a mix of
  old and new pointer bits at the jump to 0, which the mend makes harmless
  because ``flush`` is already 1 by then. Its cases have the FIFO empty at
  the assertion and one reset at a time; resets in mid-traffic and both
  resets together are covered by the bench's ``reset_cap``, ``reset_core``
  and ``reset_both`` in zero-delay order only.
* The 111 MHz grade's top is now built from the mended copy, but it has not
  been built or signed off with it. Its figures (runs/grade-3.rst) are of
  release 1.2's sources.
* This run is not a release: it was made in the working build, not from a
  fresh clone, and ``signoff run --release`` was not run.
* The kit's stricter antenna deck and the top's extra DRC rules were not
  run, as for release 1.2.
