Release 1.1 run (route-10)
==========================

Release 1.1 is commit 79728d9. Route-10 first closed the two misses of
route-9 in the working build folder, and the release was then built from a
fresh clone of that commit with an empty build folder. The RTL is that of
commit 64d1a10 and the partition's netlist and layout are those of
route-2. Placement ran with 4 threads, the clock tree, routing and repair
with 8, and sign-off with 8.

Clock pins and the memory's read data pins
------------------------------------------

Route-9 failed the top's ``electrical`` check on two pins
(runs/route-7.rst)::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pair0/core_clk 0.136 ns (at most 0.125)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_msg_mem.u_macro/B_DOUT[23] 64.67 fF (at most 64)

The trunk buffer in the channel west of each partition drove that
partition's clock pin and the 960 um segment to the next channel, so the
pin took the segment's slow edge: 0.136, 0.110 and 0.103 ns at
``u_pair0`` to ``u_pair2``, against 0.052 ns at ``u_pair3``, whose buffer
drove its pin alone. Each channel now has a second sg13g2_buf_16 beside
the trunk buffer that drives the partition's clock pin and nothing else,
and the last segment ends at ``u_pair3``'s pin buffer. The balancing step
still needed one delay stage ahead of the trunk::

   route-9   core_clk: 1 delay stages of 0.297 ns ahead of the trunk, top registers at 2.684 ns, u_pair0's at 2.569 (pin 0.975, insertion 1.593).
   route-10  core_clk: 1 delay stages of 0.290 ns ahead of the trunk, top registers at 2.684 ns, u_pair0's at 2.680 (pin 1.087, insertion 1.593).

The clock pins now arrive at 1.087, 1.507, 1.926 and 2.188 ns, so the hop
into ``u_pair3`` is 0.26 ns instead of about 0.42 ns.

The memory pin had passed the repair stage's capacitance check, which
buffered only pins over their limit, and rose above it in the same stage's
incremental route. The stage now buffers every driver above 90% of its
limit with the extracted wires (10 drivers on route-10, the read data pins
of ``u_msg_mem`` among them).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9
     - route-10
   * - clock pin transition, slow (``u_pair0`` to ``u_pair3``)
     - 0.136, 0.110, 0.103, 0.052 ns
     - 0.047 to 0.051 ns
   * - clock pin transition, typical and fast (worst)
     - 0.083, 0.052 ns
     - 0.032, 0.021 ns
   * - worst capacitance, slow
     - 64.67 of 64 fF (``B_DOUT[23]``)
     - 51.13 of 64 fF (``B_DOUT[4]``)
   * - ``electrical``
     - FAIL, 2 pins
     - PASS
   * - model check
     - FAIL on the clock range; rows within 0.026 ns
     - PASS; rows within 0.023 ns
   * - setup, top, slow
     - +1.150 ns
     - +1.294 ns
   * - hold, top, fast
     - +0.050 ns
     - +0.046 ns

Route-10's ``make signoff`` passed every project script. The top's
verdict was FAIL only because the ``elias_acs:electrical`` row of
signoff/pending still stood while its check passed; both that row and
the ``model_check`` row were removed, and runs/signoff.csv took
route-10's figures (commit 79728d9).

Mutants with signoff 1.6d
-------------------------

The mutants check was run again with signoff 1.6d, once at the default
patience and once at ``patience = 4`` (runs/release-1.1/mutants.txt). The
draw and verdicts were those of route-7, 24 of 30 caught with the same six
survivors. Every proof, and every proof that would set a survivor aside as
touching only a RAM's pins, kept its CPU limit::

   p1  prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof3.blif; ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   p1  prlimit --cpu=21 --core=0 yosys-abc -c 'read_blif spread3.blif; ... pdr'
   p4  prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof3.blif; ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   p4  prlimit --cpu=21 --core=0 yosys-abc -c 'read_blif spread3.blif; ... pdr'

The row of signoff/pending stays a fault of the command.

The release run
---------------

A fresh clone of 79728d9 with an empty build folder ran ``make signoff``
in one go: both levels to GDS, the partition's views, the sign-off of both
levels and the project's scripts (96 minutes; the route took 52). The
netlists and DEF files of both levels, the partition's views and the top's
placed and clock-tree databases are byte for byte those of route-10 in the
working build. ``signoff run --release`` of both levels and ``make
handoff`` followed on the same build at the same commit. The clone has no
copy of the locked limits beside it, so ``lock`` is not applicable there
and its line is left out of the excerpts; the working build's runs passed
it (``LOCK PASS``, 2 of 2 files).

Verdicts (runs/release-1.1/)::

   SIGNOFF PASS acs_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN elias_acs (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

With ``--release``::

   SIGNOFF PASS acs_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL elias_acs (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``make handoff`` after the release runs wrote all 22 views again in 2.5
minutes, and its abstract check passed (213 signal pins with antenna
values). ``make signoff`` exits with a failure because
``scripts/signoff.sh`` counts only SIGNOFF PASS: 11 of its 12 steps pass,
and the twelfth is the top's SIGNOFF OPEN
(runs/release-1.1/make_signoff.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - ``acs_pair`` sign-off, release bars
     - PASS, PASS
     - PASS, PASS (same netlist and layout)
   * - ``elias_acs`` sign-off, release bars
     - OPEN (mutants), FAIL (mutants)
     - OPEN (mutants), FAIL (mutants)
   * - partition views used by the top's flow and sign-off
     - nominal parasitics at every corner
     - sign-off's extraction of each corner, the hand-off's own files
   * - antenna check at the top
     - PASS, partition inputs not judged
     - PASS, with no note
   * - setup, top, slow
     - +1.526 ns
     - +1.294 ns (``core_rst_n`` into ``u_pair3``)
   * - hold, top, fast
     - +0.054 ns
     - +0.046 ns
   * - flat timing, setup and hold
     - +0.565, +0.054 ns
     - +0.565, +0.046 ns
   * - model check, most optimistic row
     - 0.358 ns, no tolerance held
     - 0.023 ns, PASS at 30 ps
   * - static IR drop, top
     - 0.058%
     - 0.077% (at ``clock_pin_1``)
   * - cell area, top
     - 599,222 um2
     - 597,446 um2
   * - placed cells, top
     - 32,921
     - 32,858
   * - idle power, top and ``u_pair3``
     - 6.5%, 6.5%
     - 6.7% (1.152 of 17.089 mW), 6.5%
   * - loop latency, scan shift, four-state, layout checks
     - PASS
     - PASS
   * - mutant comparison
     - not committed
     - EQUAL, 480 runs of the eight survivors

Not run: the kit's extra DRC rules at the top (left out of its sign-off,
as at a release of its size) and a density check, which signoff does not
make.
