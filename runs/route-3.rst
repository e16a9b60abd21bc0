TopMetal1 closed over the partitions (route-3, stopped)
=======================================================

Route-3 started again from route-2's placement of the top with three
changes of commit 39760ad: a TopMetal1 obstruction over each partition at
the top (``flow/elias_acs/global_route.tcl``), a split of every clock buffer
that drives more than eight loads (``flow/elias_acs/clock_fanout.tcl``), and
a repair stage that buffers drivers over their capacitance limit and judges
hold on the extracted parasitics again after ``repair_timing``. The
partition was not rebuilt.

Global-route trial
------------------

Three global routes of route-2's clock tree decided where the TopMetal1
closure belongs. Capacity is the router's resource count, and the lengths
are the guides' lengths with their centre inside a partition:

.. list-table::
   :header-rows: 1

   * - TopMetal1 over the partitions
     - TopMetal1 capacity
     - TopMetal2 capacity
     - TopMetal1 guides over partitions
   * - open (route-2)
     - 156,514
     - 169,880
     - 2,436 um, 40 nets
   * - obstruction in the top's layout
     - 92,264
     - 169,880
     - none
   * - obstruction in the partition's abstract
     - 91,600
     - 47,480
     - not measured

An obstruction in the abstract also takes TopMetal2 from the router over
the partition, as route-1 had found, so the top closes the layer itself.

Clock and repair
----------------

The split added six buffers under the three root buffers of gated nets
that drove 16 loads each::

   [INFO FLW-0960] Clock drivers over a fanout of 8: 6 buffers added below them.

On route-2's repaired layout, ``repair_timing -hold`` with a margin of
0.05 ns read the ``u_msg_mem`` A_MEN endpoint at +0.391 ns on its own
parasitics and +0.210 ns when the extracted ones were read again. Route-2's
repair stage had used 0.03 ns and never saw that endpoint fail.

Detailed route
--------------

The router stopped improving at 62 violations, nearly all shorts on
TopMetal2 over the west side of ``u_pair0`` and near the channel east of
it (iteration 5 report)::

   Short TopMetal2 net:psum_repeater_1_1_psum_i_5_out net:psum_repeater_1_1_psum_i_12_out (1273.4000, 385.0000) - (2033.9400, 387.0000)
   Short TopMetal2 net:psum_repeater_3_3_psum_i_19_out net:psum_repeater_1_1_psum_q_2_out (1273.4000, 537.0000) - (2031.4000, 539.0000)

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 106
     - 90
     - 90
     - 65
     - 63
     - 63
     - 62

The partial sums' first repeater stood at the pin's height, and each bit
changed height on its way to the track that ``psum_repeaters.tcl`` had
given it. With TopMetal1 closed, the only layer over a partition is
TopMetal2, and the router made these height changes as wrong-way TopMetal2
jogs within the routing cells at the partitions' edges, across the tracks
of other bits. The run was stopped during the router's iteration 10.

Fix: the first repeater now stands in the channel at the bit's own track
height, so the pin reaches that height on the channel's vertical layers and
the bit runs straight along one TopMetal2 track over every partition
(route-4).

Not run: the repair stage, sign-off and the project's checks on this
layout.
