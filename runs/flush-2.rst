Flush ECO run (flush-2)
=======================

Run flush-2 rebuilds the flush ECO on release 1.2's routed top with a
mended request count. It ran in the working build of run flush-1, at commit
59e1274, with 4 threads for synthesis and 8 for the ECO and sign-off. Only
the stages whose inputs changed ran again: flush-source, flush-synth and
flush-eco. The partition, release 1.1's top and release 1.2's ECO are
those of run flush-1, whose build folder started empty. Excerpts are in
``runs/flush-2/``.

Cause
-----

In run flush-1 the write pointer was cleared once ``flush_request`` and
the output of a two-stage ``cap_clk`` synchronizer of it (``u_request_held``)
were both high. That synchronizer followed the request's level, so for
two edges after a flush ended it still read 1. A capture reset asserted in
that time raised the request asynchronously, and the pointer was cleared
on the next ``cap_clk`` edge, not two periods later. With a beat accepted
in the first cycle after the flush, the pointer went from 1 to 0 while the
core's read pointer was 1. With the request's first ``core_clk`` stage one
edge late, the core saw the change before the request and dispatch popped
a stale word of the traffic before the flush.

The bench gained a group of back-to-back resets: a first reset and its
flush, one beat accepted at the first edge with ``s_axis_tready`` high
(E+1), and a second reset asserted at six phases after E+1 (a capture or a
core reset), or a core reset asserted after E-2 so that its request rises
at E+1. Each runs at three ``core_clk`` phases, with the request's first
stage one edge late and on the same edge, 216 cases in all. Before the run
every FIFO address holds an older word. On the ingress of run flush-1 the
300 single-reset cases pass and 10 back-to-back cases fail, all with a
capture reset and the late request. The eight failure lines that the bench
prints are all at 35.50 or 40.39 ns after E+1 (``ingress_flush_before.txt``)::

  cap reset after a flush, request one core_clk edge late: 36 cases, 10 failed, asserted 0.30 to 40.39 ns after edge E+1 ...
  FAIL cap then cap reset, request late, ... second asserted 35.50 ns after edge E+1 and 9.69 ns before core_clk ...: stale beat popped 3 core_clk edges after the assertion, before flush was seen: data 0x013d000a2e2ac277 tuser 3'b000 tlast 0, written before the first reset
  BENCH FAIL 10 failures in 1 of 10 groups, ...

A core reset cannot show it in this ingress. Its request rises either at
E+1, before the beat is counted, so the pointer is still 0, or at E+4,
after the synchronizer has cleared.

Fix
---

``u_request_held`` is replaced by a two-bit count, ``request_held``. Its
first register samples the request, and its second register takes the
first one only while the request is still high. The pointer is cleared only
when the second register and the request are both high, so only after the
same request has been seen on two ``cap_clk`` edges, whatever came before
it. The count has no reset, so at power-up the pointer is still cleared
while ``cap_rst_n`` is asserted. A trial with the count reset by
``cap_rst_n`` left the pointer unknown at the release in four-state
simulation, so the acknowledge, the request and ``s_axis_tready`` became
unknown, and the bench's power-up failed. With the fix all 516 cases
pass, with ``s_axis_tready`` at most 5 ``cap_clk`` cycles after the later
release (``ingress_flush.txt``). Release 1.2's ingress fails 324 cases
(``ingress_flush_release12.txt``).

A second planted fault, ``eco/faults/flush_request_carry.patch``, restores
run flush-1's count, in which the second register takes the first one
alone. It fails 10 cases of the same group, with the same eight failure
lines, and sign-off's faults check catches it as well as the first one.

ECO
---

The ECO copies the same 10 registers as before, now with the two of
``request_held``, from a cone of 49 cells (46 in run flush-1). It removes
the same 28 cells, and the held routing released 8 held nets in its first
round and 1 in its second, and routed the third with no violation
(``eco_stage.txt``)::

  [INFO FLW-0964] 10 changed registers, a cone of 49 cells and 16 boundary nets.
  [INFO FLW-0973] ECO: 52 cells added, 28 removed, 0 moved, 0 resized, 74 nets routed again.

The bound on added cells is 64 (60 before). It follows from the new cone
by the configuration's own rule of a quarter above the cone and its two
registers, and it was written before sign-off read the figure. The other
goals are unchanged.

Sign-off
--------

``make signoff`` with ``SIGNOFF_RECORD=1`` ran 13 steps in 56 minutes
(``make_signoff.txt``). The partition gave SIGNOFF PASS with release 1.2's
figures. The flush ECO's sign-off gave SIGNOFF OPEN on the mutant bar
alone, whose row has been in signoff/pending since run flush-1
(``elias_acs_flush_signoff.txt``)::

  OPEN  mutants      1 of 2 items passed, 1890 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); ...
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 4 s
  SIGNOFF OPEN elias_acs_flush (not signed off): 31 passed; open: mutants; not applicable: rebuilt, record

The draw, the verdicts and the five survivors (6, 9, 13, 18, 24) are those
of run flush-1, and ``mutant_compare.sh`` finds all 420 runs equal
(``mutant_compare.txt``). The ``make signoff`` step of the top fails,
because it accepts only PASS. Every other step passed: flat timing
(``flat_timing.txt``), idle power, loop latency, scan shift with the two
new registers on chain 0 (length 570), the four-state check, the flush
race, the model check, the layout checks and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run flush-1
     - Run flush-2
   * - Setup, slow, worst of both modes (ns)
     - +1.296
     - +1.296
   * - Hold, fast, worst of both modes (ns)
     - +0.046
     - +0.046
   * - Flat timing, setup / hold (ns)
     - +0.565 / +0.046
     - +0.565 / +0.046
   * - Idle power, top
     - 6.7% (1.155 of 17.128 mW)
     - 6.7% (1.155 of 17.128 mW)
   * - Static IR drop
     - 0.077%
     - 0.077%
   * - Synthesized cells
     - 30,788
     - 30,921
   * - Placed cells
     - 33,126
     - 33,130
   * - Cells added, removed, moved, resized
     - 48, 28, 0, 0
     - 52, 28, 0, 0
   * - Nets rerouted (goal 170)
     - 109
     - 118
   * - Flush race cases passed
     - 300 of 300
     - 516 of 516
   * - Mutants caught
     - 25 of 30
     - 25 of 30

The top's synthesized count rose by 133 cells, although the patch adds one
gate. ABC mapped the resynthesized top differently, but the ECO copies only
the cone of the changed registers, so the layout holds 4 more cells than in
run flush-1.

Not run or not checked
----------------------

* The unit bench still models the skew between the crossings as a whole
  ``core_clk`` edge, and has one reset at a time. Only one beat is in the
  FIFO in the back-to-back cases, and it is empty in the others.
* The run is not a release. It was made in the working build, not from a
  fresh clone, and ``signoff run --release`` was not run.
* The 111 MHz grade's top is synthesized from the mended copy, but it was
  not built. Its figures (runs/grade-3.rst) are of release 1.2's sources.
* The kit's stricter antenna deck and the top's extra DRC rules were not
  run, as for release 1.2.
