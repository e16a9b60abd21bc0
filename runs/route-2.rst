Root clock gates and a designed clock trunk (route-2)
=====================================================

Both levels were rebuilt from synthesis with the RTL of commit 64d1a10 and
judged by ``signoff run`` and the project's own scripts. The RTL change has
two reasons: the idle power report of route-1 (32.7% of full load at the
top, 5.5 of its 8.0 mW in the ungated clock tree) and review findings R3-1,
R3-4 and R3-8. Synthesis and placement ran with 4 threads, the clock tree,
routing and the repair stage with 8.

Clock structure
---------------

Every top register now sits behind a root gate (the specification, Clocks
and power), and the partition's station, capture and port A sit behind a
gate held open. The partitions' clock pins leave core_clk while the tree
builder works, and a trunk joins them afterwards
(``flow/elias_acs/clock_partitions.tcl``, ``clock_trunk.tcl``,
``clock_balance.tcl``). Three trials on route-1's placed top decided the
method:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - trunk built first, tree builder given only the top's nets
       (``-clk_nets``)
     - gated branches are not balanced: top registers from 1.99 ns (tenth
       percentile) to 3.77 ns
   * - trunk built first, tree builder on the whole clock
     - ``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance
       clock_top``: the builder rebuilds the trunk
   * - partitions off the clock during the tree, trunk built after it
     - top registers from 3.03 to 3.49 ns, one delay stage; taken

Leaf clusters now get an sg13g2_buf_4 and the tree buffers every 200 um
(``flow/late.mk``), which also cut the partition's insertion from 1.86 to
1.52 ns (``max_clock_tree_path`` of its slow view). In route-2 the balance
step placed two delay stages ahead of the trunk::

   [INFO FLW-0946] core_clk: 2 delay stages of 0.210 ns ahead of the trunk, top registers at 2.676 ns, u_pair0's at 2.701 (pin 1.180, insertion 1.521).

Flat timing on sign-off's parasitics (slow corner, mean insertion by group):

.. list-table::
   :header-rows: 1

   * - Group
     - route-1 (ns)
     - route-2 (ns)
   * - top registers
     - 3.904 to 4.595, mean 4.158
     - 2.172 to 2.733, mean 2.467
   * - ``u_pair0`` / ``u_pair1`` / ``u_pair2`` / ``u_pair3``
     - 4.187 / 4.037 / 3.526 / 3.294
     - 2.641 / 2.892 / 3.207 / 3.354
   * - all registers, spread
     - 1.450
     - 1.223

The trunk hop is 0.25, 0.32 and 0.15 ns at the slow corner and 0.10, 0.15
and 0.07 ns at the fast corner, inside the 0.45 ns that the forward chain's
hold allows (specification, Clock distribution). The tree builder still
placed 108 delay buffers, 24 of them ahead of the root gates, where they
toggle in idle.

Global and detailed routing
---------------------------

With the margins beside the partitions closed to every layer below
TopMetal2, global routing failed::

   TopMetal1         149929          2823            1.88%             0 /  1 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

The four overflows were partial-sum nets stepping down on TopMetal1 in
routing cells that straddle the core's edge. Closing only the horizontal
layers (Metal1, Metal3, Metal5) removed them, with partial-sum tracks kept
20 um from the core's edges.

The detailed router reached one short after about 40 minutes and then
spent 90 minutes of late iterations on it without removing it. It now stops
after ten iterations (Makefile, ``top-route``) and the repair stage routes
the nets of the router's report again::

   violation type: Short
        srcs: net:net10088 net:net10190
        bbox = (1129.4000, 629.0000) - (2038.5000, 631.0000) on Layer TopMetal2

Both nets are scan connections of ``u_pair3`` and ``u_pair1`` that cross
``u_pair0`` without an assigned track. The repair stage's router ended with
no violation, but sign-off's checks still find one TopMetal1 spacing error
on ``net10190`` over ``u_pair0`` (routing and drc, below). The top routed
16.5 mm on TopMetal1, much of it over the partitions, because the
partition's abstract leaves that layer open; the partial-sum layer check
finds 56 of 164 bits leaving TopMetal2 there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - ``acs_pair`` sign-off
     - PASS, 28 checks
     - PASS, 30 checks (goals and record too); ``--release`` passes
   * - ``elias_acs`` sign-off
     - OPEN, mutants
     - FAIL: electrical, slack, routing, drc; mutants open
   * - setup, slow corner
     - +0.524 / +0.516 ns
     - +0.565 / +1.400 ns
   * - hold, fast corner
     - +0.029 / +0.028 ns
     - +0.081 / -0.008 ns
   * - idle power, final layouts
     - 8.2% / 32.7% (top before its hold repair)
     - 6.5% / 6.6%
   * - top idle power (mW)
     - 8.0 of 24.5
     - 1.13 of 17.0, clock tree 0.93
   * - static IR drop
     - 0.053% / 0.135%
     - 0.086% / 0.078%
   * - top scan chains (flops)
     - 568, 1921, 1921
     - 568, 641 x 5, 637
   * - loop latency, RTL and netlists
     - 13 (RTL)
     - 13 in all four instances, both
   * - top cells placed
     - 33,173
     - 32,725

The top's remaining misses are listed in signoff/pending. The hold miss
(-0.008 ns on two endpoints into ``u_msg_mem`` A_MEN) comes from the
repair stage timing with the parasitics of the layout before it. The two
clock root buffers with a fanout of 16 and ``u_msg_mem`` B_DOUT[15] at
67.6 fF were not seen before sign-off. Neither was repaired in this run.

Not run: the whole ``make signoff`` from a clean checkout; ``--release`` on
the top; hand-off views and the model check on route-2's layouts.
