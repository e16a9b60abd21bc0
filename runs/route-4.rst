Partial sums on straight TopMetal2 tracks (route-4)
===================================================

Route-4 rebuilt the top from placement with the flow of route-3 and one
change: the first repeater of each crossing partial-sum bit stands in the
channel west of its partition at the bit's track height, not at the pin's
height (``flow/elias_acs/psum_repeaters.tcl``). The pin reaches the track
height on the channel's vertical layers, and the bit should run straight
along one TopMetal2 track to the second repeater beside the top region. The
partition is route-2's. Placement ran with 4 threads, the clock tree,
routing and the repair stage with 8, sign-off with 8.

Flow
----

::

   [INFO FLW-0930] Partial sums: 123 bits cross partitions on 123 of 206 free TopMetal2 tracks, with two repeaters each, 237 placement buffers removed.
   [INFO FLW-0960] Clock drivers over a fanout of 8: 6 buffers added below them.
   [INFO FLW-0946] core_clk: 2 delay stages of 0.211 ns ahead of the trunk, top registers at 2.667 ns, u_pair0's at 2.706 (pin 1.185, insertion 1.521).
   TopMetal1          92264           847            0.92%             0 /  0 /  0
   TopMetal2         169880         38112           22.43%             0 /  0 /  0

Global routing had no overflow, and TopMetal1 use fell from 2,570 to 847
(route-3), none of it over a partition. The detailed router ended its first
pass with 11 violations and, after antenna repair, its second with 25, all
on TopMetal2 over ``u_pair0``. The repair stage then reads sign-off's
extraction of that layout::

   [INFO FLW-0953] 5 drivers over their capacitance limit get a buffer.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   worst slack min 0.056
   [INFO FLW-0952] 8 nets with a routing violation are routed again.
   [INFO FLW-0950] Hold repair changed or moved cells on 62 nets.

Routing the 62 nets again left 254 router violations (191 shorts and 63
spacing errors, all TopMetal2), against 25 before the repair stage. The
nets with a violation were partial-sum bits, and routing them from scratch
among the finished bits made the tangle worse.

Cause
-----

Eight of the 123 crossing bits have their two repeaters on different rows,
because legalization moved one of them by a row (3.78 um)::

   MOVED psum_i_17 pair3 west 532.98 east 536.76
   MOVED psum_q_3 pair3 west 695.52 east 699.3
   MOVED psum_i_18 pair1 west 544.32 east 548.1

These bits and their neighbours hold every short of sign-off's routing and
LVS reports. Such a bit must change track somewhere over ``u_pair0``, where
only TopMetal2 is left, so the router jogs it across its neighbours' tracks.
Rows (3.78 um) and TopMetal2 tracks (4.0 um) also drift against each other,
and 31 pairs of bits are less than 4 um apart, so a repeater pin does not
always lie under its own track. Route-4 therefore does not close the
routing. The next change places the repeaters before legalization at rows
whose pins lie under their own tracks, fixes them there, and keeps the
repair stage from routing partial-sum bits again from scratch.

Repeaters aligned in the repair stage (route-5, not kept)
--------------------------------------------------------

A trial of the repair stage moved the repeater beside the top region of each
of the eight bits onto its far repeater's row, at the first free place
across the channel, and held every partial-sum repeater while legalizing::

   [INFO FLW-0954] 8 partial-sum repeaters moved to the row of their far repeater.

The router then ended at 188 violations (146 shorts and 42 spacing errors,
all TopMetal2 over ``u_pair0``), against 254, and the stage stopped on the
placement check::

   [WARNING DPL-0004] Placed in rows check failed (1).
    psum_repeater_2_0_psum_i_10
   [ERROR DPL-0033] detailed placement checks failed.

One repeater had been put 12 um east, beyond the rows, which end at the
partition's halo. The nets with most violations were now four scan
connections (``net10190``, ``net1486``, ``net10116``, ``net10118``) that
cross ``u_pair0`` in the pins' band without an assigned track, and the
same partial-sum bits beside them, some on tracks next to a supply stripe.
Moving repeaters on a routed layout does not remove these causes, so the
change was taken out and the repair stage rebuilt route-4's layout. The
fix belongs to placement: every net that crosses a partition (the partial
sums, the scan connections and the resets) gets its own track, with
repeaters fixed at rows whose pins lie under that track.

Sign-off
--------

``signoff run signoff/elias_acs.toml`` on this layout
(runs/route-4/elias_acs_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - route-2
     - route-4
   * - slack
     - FAIL, hold -0.008 ns (fast, 2 endpoints)
     - PASS, setup +1.335 ns, hold +0.044 ns
   * - electrical
     - FAIL, fanout 16 on two clock buffers, 67.6 fF on B_DOUT[15]
     - PASS
   * - routing
     - FAIL, one TopMetal1 spacing error
     - OPEN, 23 shorts and 21 spacing errors on TopMetal2
   * - drc
     - FAIL, TM1.b once
     - OPEN, TM2.b 11 times
   * - lvs
     - PASS
     - OPEN, two shorts among five partial-sum nets
   * - mutants
     - OPEN, 24 of 30
     - OPEN, 24 of 30
   * - IR drop
     - 0.078%
     - 0.069% (VSS), 0.059% (VDD)

The first run's verdict was SIGNOFF FAIL on lvs, slack and electrical.
Slack and electrical failed only because their pending rows from route-2 no
longer matched a failure, and LVS had no row. With the rows brought up to
date, a second run of the same layout (rebuilt by the repair stage after the
route-5 trial, with the same 254 router violations) gave::

   SIGNOFF OPEN elias_acs (not signed off): 27 passed; open: mutants, routing, drc, lvs; not applicable: frozen, rebuilt, faults

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - route-2
     - route-4
   * - flat timing
     - FAIL, hold -0.008 ns
     - PASS, setup +0.565 ns, hold +0.044 ns, every bus positive
   * - core_clk insertion spread, slow
     - 1.223 ns
     - 1.133 ns (top 2.179 to 2.680 ns, ``u_pair3`` to 3.312 ns)
   * - idle power
     - 6.5% / 6.6%
     - 6.5% / 6.5% (top 1.100 of 17.056 mW)
   * - loop latency
     - 13 in all four, RTL and netlists
     - 13 in all four, RTL and netlists
   * - scan shift, top
     - PASS
     - PASS
   * - partial-sum layers
     - 56 of 164 bits off TopMetal2
     - 4 of 164, all of ``u_pair1``, in the margin at the ends of the
       channel west of it
   * - floorplan checks
     - PASS
     - PASS
   * - model check on the hand-off views
     - not run (route-1: largest difference 0.419 ns)
     - PASS, largest difference 0.407 ns (``u_pair0`` scan setup)

Mutants
-------

The six survivors of the top were each simulated with every top output
(``m_axis_*``, ``scan_out``, ``s_axis_tready``) folded into a hash in every
cycle, valid or not, over all twelve bench runs, and from three further
random start states. Each gave the hashes of the design without a mutant,
while a caught mutant (number 4) changed them, so no test at the ports can
show them. A run with ``patience = 4`` left the tool's proofs at their
limit of 20 s of CPU (``prlimit --cpu=20`` in each proof's command), so the
setting was not kept. The miss stays in signoff/pending with its three
attempts.
