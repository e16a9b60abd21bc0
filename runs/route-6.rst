Every crossing net on a track of its own (route-6)
==================================================

Route-6 rebuilt the top from placement with the flow of commit eb7eb59 and
the partition of route-2. The shorts of route-4 all lay on TopMetal2 over
``u_pair0``, among partial-sum bits whose two repeaters had been legalized
onto different rows and four scan connections that crossed the partition
without an assigned track (runs/route-4.rst). Route-6 treats every net that
crosses a partition the same way (``flow/elias_acs/crossing_nets.tcl``):

- The 123 partial-sum bits of ``u_pair1`` to ``u_pair3``, the twelve scan
  inputs and outputs of those partitions, and ``scan_en``, ``scan_mode``
  and ``core_rst_n`` each get a free TopMetal2 track. Tracks near the
  partitions' clock pin are left to the ``core_clk`` trunk.
- A repeater stands at the track's height in every channel where the net
  starts or ends, on the row whose pin lies nearest the track, and is
  placed FIRM before legalization. The three nets that reach every
  partition get a chain with one repeater in each channel.
- The pins of each partition take tracks in the order of their heights.
- The margins north and south of the partitions are also closed to
  TopMetal2, and the repair stage holds the nets between repeaters and
  no longer routes a violated crossing net again from scratch.

Placement ran with 4 threads, the clock tree, routing and the repair stage
with 8, sign-off with 8.

Flow
----

::

   [INFO FLW-0930] Crossing nets: 138 on 138 of 204 free TopMetal2 tracks, 282 fixed repeaters, 249 placement buffers removed.
   TopMetal1          92264           338            0.37%             0 /  0 /  0
   TopMetal2         164570         37469           22.77%             0 /  0 /  0

After placement all 282 repeaters were still FIRM, and the two ends of
every one of the 138 crossing segments stood on the same row. Global
routing had no overflow. The detailed router ended its first pass at
iteration 7 with no violation, and the passes after antenna repair ended
with none as well (route-4: 11 and 25). Clock tree, global and detailed
routing took 18 minutes, against about 75 for route-4. The repair stage::

   [INFO FLW-0955] 282 nets between crossing repeaters and partition pins are held.
   [INFO FLW-0953] 3 drivers over their capacitance limit get a buffer.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   worst slack min 0.054
   [INFO FLW-0952] 0 nets with a routing violation are routed again.

Its incremental route ended with no violation (``eco_route_drc.rpt`` is
empty).

Sign-off
--------

``signoff run signoff/elias_acs.toml`` on the repaired layout:

.. list-table::
   :header-rows: 1

   * - Check
     - route-4
     - route-6
   * - routing
     - 23 shorts, 21 spacing errors on TopMetal2
     - 0 violations, 0 shorts, 0 opens of 33,022 nets
   * - drc
     - TM2.b 11 times
     - deck clean (862 rules)
   * - lvs
     - two shorts among five partial-sum nets
     - clean
   * - slack
     - setup +1.335 ns, hold +0.044 ns
     - setup +1.526 ns, hold +0.054 ns
   * - IR drop
     - 0.069% (VSS), 0.059% (VDD)
     - 0.058% (VSS), 0.050% (VDD)
   * - mutants
     - 24 of 30 (bar 26)
     - 24 of 30 (bar 26)
   * - cells placed, wire length
     - 32,764, 1,787,700 um
     - 32,921, 1,794,700 um

The verdict was SIGNOFF FAIL, only because the pending rows of routing,
drc and lvs no longer matched a failure. With those rows removed, mutants
is the one open item. The record check passed against route-4's figures,
and route-6's figures were then recorded.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - route-4
     - route-6
   * - layout check, partial-sum layers
     - FAIL, 4 of 164 bits off TopMetal2
     - PASS, 164 bits, 41 floorplan and layout items pass
   * - flat timing
     - PASS, setup +0.565 ns, hold +0.044 ns
     - PASS, setup +0.565 ns, hold +0.054 ns, every bus positive
   * - core_clk insertion spread, slow
     - 1.133 ns
     - 0.863 ns (top 2.339 to 2.857 ns, ``u_pair3`` to 3.202 ns)
   * - idle power
     - 6.5% / 6.5%
     - 6.5% / 6.5% (top 1.127 of 17.220 mW)
   * - loop latency
     - 13 in all four, RTL and netlists
     - 13 in all four, RTL and netlists
   * - scan shift
     - PASS
     - PASS, both levels, top core chains 641 flops or fewer
   * - four-state check
     - PASS
     - PASS

Clean checkout
--------------

A clone of eb7eb59 into an empty build folder ran ``make route views``
in 51 minutes with the same thread counts. Its partition netlist and DEF,
the top's routed database, and the top's repaired netlist and DEF are
identical to route-6's, byte for byte. The GDS files of both levels differ
only in their header bytes (creation time), and KLayout's ``strmcmp``
finds no difference in their contents.
